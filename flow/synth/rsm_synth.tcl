# ============================================================================
# rsm_synth.tcl  Yosys synthesis to sky130_fd_sc_hd, hierarchy kept
# ============================================================================

yosys -import

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set cells  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# ---------------------------------------------------------------- read
read_liberty -lib $cells
foreach view [glob $::env(SYNTH_VIEWS)/*.lib] {
  read_liberty -lib $view
}

# Every instance becomes a module of its own, so the four lanes keep separate
# registers and each cell keeps the name of its unit.
set overrides {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend overrides -G $parameter
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$overrides {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# ---------------------------------------------------------------- coarse
# FSM extraction is left out, so state registers keep their RTL names.
synth -top $top -nofsm -nordff -run begin:fine
opt -fast -full
memory_map
opt -full

# ---------------------------------------------------------------- fine
techmap
opt -fast

select -assert-none {t:$*dlatch*} {t:$_DLATCH*}
select -assert-none {t:$_SR_*} {t:$_DFFSR_*}

# ---------------------------------------------------------------- clock gates
# SCE is tied low here, and the placement flow connects it to scan_en.
# Registers of fewer than four bits keep their enable mux, which is smaller
# than a gate.
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
yosys rename -enumerate -pattern clock_gate_% t:sky130_fd_sc_hd__sdlclkp_1

# ---------------------------------------------------------------- flip-flops
# Flip-flops are named after their output bits, which keeps equivalence quick.
splitnets
yosys rename -wire t:*DFF*
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $cells
opt -fast

# ---------------------------------------------------------------- logic
# Majority cells and four-input muxes take 0.7 to 1.2 ns at ss, so carries
# and selects are built from simpler gates. A low delay target mainly buys
# upsizing, at about 1% of area.
set dont_use {
  *probe* *lpflow* *clkbuf* *clkinv* *clkdlybuf* *dlygate* *dlymetal*
  *ebufn* *einv* *buf_16* *maj3* *mux4*
}
set excluded {}
foreach pattern $dont_use {
  lappend excluded -dont_use $pattern
}

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5.0"
close $handle

abc -D $::env(SYNTH_ABC_DELAY_PS) -constr $constraints -liberty $cells {*}$excluded
opt_clean -purge

# ---------------------------------------------------------------- ties and buffers
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# ---------------------------------------------------------------- checks
select -assert-none t:*__dl*
check

# ---------------------------------------------------------------- write
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
write_json $out/$top.json
tee -o $out/stat.txt stat -liberty $cells -top $top
