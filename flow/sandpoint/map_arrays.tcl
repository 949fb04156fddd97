# REGISTER ARRAYS
# The top's small unpacked arrays (link_q, credit, next_q and the like) are turned into flip-flops here,
# before synthesis. Left to the synthesis' memory passes they were widened and recast (each in-flight row's
# link_q, 16 entries of 2 bits, came out as 2 entries of 16), so the flip-flops were named across the RTL's
# entries and bits and sign-off's rtl check paired them with the wrong partners (run T11: 1,201 registers
# unproved). Mapped here, each flip-flop keeps the name of its RTL entry and bit.
yosys read_rtlil $::env(ARRAY_RTLIL)
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys write_rtlil $::env(ARRAY_RTLIL)
