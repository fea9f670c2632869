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

# The free band below the register port holds the framer and the slot map,
# which belong to no unit. At 60,000 um2 it leaves the units room at the
# south end of the shorter strip that the gated partitions give.

# The grant goes from the middle of the unpacker stack, so that the valid
# bits and the grants run half the stack, and the word bus ends at the
# arbiter's word register south of unpacker 3. The grant region holds two
# registers and is given a height of a few rows.
set strip_order {
  {unit reg_port} {free_area 60000} {unit unpacker0} {unit unpacker1} {unit grant 10} {unit unpacker2} {unit unpacker3}
  {unit arbiter} {unit fifo} {unit demux}
}
set strip_region_utilization 0.75

# The unpackers take the length that the 0.75 regions leave at the south
# end, because the cuts through them carry the most nets.
foreach unit {unpacker0 unpacker1 unpacker2 unpacker3} {
  set strip_unit_utilization($unit) 0.66
}
set strip_region_share 0.85
set site_width_dbu [expr {round($site_width * $dbu)}]
source flow/top/strip_order.tcl
source flow/top/return_regions.tcl
