# M6 OVER THE SRAM COLUMNS
# The ten SRAMs stand in columns from y 20 to 104 um and block M1 to M4, so every east-west wire that
# crosses a column does so on M6, the only horizontal layer left above them. With the platform's 25%
# reserve on every layer, the global route of run T25 found the columns full: it took the core clock's
# root net (clknet_0_clk) some 150 um round bank 2 under the SRAMs, 46 fF where placement estimated 14 fF,
# and the repair after it began 224 ps short on setup and 128 ps on hold. No cell or partition pin lies on
# M6 (the partitions' pins are on M5, the SRAMs' on M4), so the reserve for pin access is not needed
# there. Without it, a global route of T25's tree in a session of its own used 778 mm of wire against
# 886 mm, the root net 21.5 fF, and the setup and hold it left for repair were -69.4 and -31.5 ps at
# the worst (runs/make_signoff.rst, S14). The setting is kept in the database for later stages.
set_global_routing_layer_adjustment M6 0
