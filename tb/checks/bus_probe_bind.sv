bind shelduck_scl word_bus_probe u_word_bus_probe (
  .lclk        (lclk),
  .rst_n       (stream_rst_n),
  .word_valid  (word_valid),
  .word_pop    (word_pop),
  .own_words   ({u_stream_unpacker3.u_word_bus_stage.own_word, u_stream_unpacker2.u_word_bus_stage.own_word,
                 u_stream_unpacker1.u_word_bus_stage.own_word, u_stream_unpacker0.u_word_bus_stage.own_word}),
  .write_valid (write_valid),
  .write_word  (write_word)
);

bind shelduck_scl read_return_probe u_read_return_probe (
  .cclk         (cclk),
  .rst_n        (core_rst_n),
  .cfg_req      (cfg_req),
  .cfg_write    (cfg_write),
  .cfg_ack      (cfg_ack),
  .cfg_rdata    (cfg_rdata),
  .return_ack   (u_reg_port.cfg_ack),
  .return_rdata (u_reg_port.cfg_rdata)
);
