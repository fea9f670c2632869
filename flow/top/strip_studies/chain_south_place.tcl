set strip_units {
  {reg_port u_reg_port.*}
  {unpacker0 u_stream_unpacker0.*}
  {unpacker1 u_stream_unpacker1.*}
  {grant u_word_arbiter.last*}
  {unpacker2 u_stream_unpacker2.*}
  {unpacker3 u_stream_unpacker3.*}
  {arbiter u_word_arbiter.*}
  {fifo u_link_fifo.*}
  {demux u_stream_demux.*}
}

# The stack of the chained bus turned over, with the link at the south end,
# so that the unpackers lie where fewer of the partitions' configuration
# wires run, which all end at reg_port in the north.
set strip_order {
  {unit reg_port} {unit demux} {unit fifo} {unit arbiter} {unit unpacker3} {unit unpacker2} {unit grant 10}
  {unit unpacker1} {unit unpacker0} {free 500}
}
set strip_region_utilization 0.75
foreach unit {unpacker0 unpacker1 unpacker2 unpacker3} {
  set strip_unit_utilization($unit) 0.66
}
set strip_region_share 0.85
set site_width_dbu [expr {round($site_width * $dbu)}]
source flow/top/strip_order.tcl
