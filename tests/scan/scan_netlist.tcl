# ============================================================================
# scan_netlist.tcl  Gate netlist flattened with cell functions for Verilator
# ============================================================================

yosys -import

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# ---------------------------------------------------------------- cell models
# Every kit cell starts as a black box, then takes its function from the
# Liberty. The clock gates keep their black box, because the Liberty's state
# table is not read, and Verilator gets their models from this folder. The
# SRAMs stay black boxes for Verilator's own models too.
read_verilog -lib $cells/verilog/sky130_fd_sc_hd__blackbox.v
read_liberty -overwrite -ignore_miss_func $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach model $::env(SCAN_SRAM_MODELS) {
  read_verilog -lib $model
}

# ---------------------------------------------------------------- netlist
read_verilog $::env(SCAN_NETLIST)
hierarchy -check -top rsm
flatten

# Taps, fill, decap and diodes carry no logic. Any other kit cell still a
# black box would leave its outputs floating.
delete t:sky130_fd_sc_hd__tap* t:sky130_fd_sc_hd__fill* t:sky130_fd_sc_hd__decap* \
       t:sky130_ef_sc_hd__decap* t:sky130_fd_sc_hd__diode*
select -assert-none t:sky130_fd_sc_hd__* t:sky130_fd_sc_hd__sdlclkp_* %d t:sky130_fd_sc_hd__dlclkp_* %d

# Conflicting drivers are listed before optimisation resolves them.
tee -q -o $::env(SCAN_CHECK) check

opt_expr
opt_merge
opt_clean
write_verilog -noattr $::env(SCAN_OUT)
