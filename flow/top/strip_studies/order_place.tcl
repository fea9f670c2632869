set strip_units {
  {reg_port u_reg_port.*}
  {unpacker0 u_stream_unpacker0.*}
  {unpacker1 u_stream_unpacker1.*}
  {unpacker2 u_stream_unpacker2.*}
  {unpacker3 u_stream_unpacker3.*}
  {arbiter u_word_arbiter.*}
  {fifo u_link_fifo.*}
  {demux u_stream_demux.*}
}
set strip_order {
  {unit reg_port} {free 500} {unit unpacker0} {unit unpacker1} {unit unpacker2} {unit unpacker3}
  {unit arbiter} {unit fifo} {unit demux}
}
set strip_region_utilization 0.75
set strip_region_share 0.85
set site_width_dbu [expr {round($site_width * $dbu)}]
source flow/top/strip_order.tcl
