# ======================================================================
# synth_keep.tcl        Keep registers whose outputs are marked keep
# ======================================================================

# A keep attribute on a register's signal protects only the wire, and
# opt_merge would still fold equal copies into one flop. Processes are
# lowered here so that the attribute can be moved onto the flops.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$adff,\$dffsr,\$aldff\[Q\] c:* %i
tee -o $::env(REPORTS_DIR)/synth_keep.txt select -list c:* a:keep %i
