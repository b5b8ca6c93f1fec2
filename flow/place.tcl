# ============================================================================
# place.tcl  Scan insertion, placement, spare cells and repair
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/1_floorplan.odb
source flow/setup.tcl

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_en_net [[$block findBTerm $scan_enable_port] getNet]

source flow/netlist.tcl

# ---------------------------------------------------------------- scan flops
# Flops are swapped for their scan twins here and not by execute_dft_plan,
# which takes an inverter and a falling-edge flop for a rising one and adds
# no lockup latch.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {sky130_fd_sc_hd__s}]]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en_net
}
puts "scan: [llength $plain_flops] flops replaced by scan flops"

# The swap destroys every flop, and with it the pins that the reset
# exceptions list, so the constraints are read again on the scan flops.
foreach sdc $sdc_files {
  read_sdc $sdc
}

# ---------------------------------------------------------------- clock gate test enable
# Synthesis ties the gates' test enable low, which would stop the clock to
# every gated register in shift.
set gates   0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  incr gates
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_en_net} continue
  $enable disconnect
  $enable connect $scan_en_net
  incr rewired
}
drop_idle_ties
puts "scan: $gates clock gates, $rewired test enables moved to $scan_enable_port"
puts "netlist: [unbuffer_constants] buffers of constants taken out"

# ---------------------------------------------------------------- global placement
# The tie cell beside some cells breaks npc.2, so it keeps a site clear on
# each side at every legalisation.
set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie

source flow/sram_registers.tcl

global_placement -skip_io -density $place_density
source flow/pins.tcl

# Timing-driven mode is left off. On this netlist its rebuffering at the
# first timing iteration (fullyRebuffer) ran for more than ten minutes
# without finishing. Timing is repaired after legalisation instead.
# Routability mode is off too. Its estimate read 37% of tiles overflowed at
# every pass, about the SRAMs' share of the core, and its inflation changed
# nothing there.
global_placement -density $place_density
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI
write_db $build_dir/2_1_global.odb

# ---------------------------------------------------------------- spares and chains
source flow/spares.tcl
source flow/scan_chains.tcl

# Port buffers go in once the chains have their ports, and ahead of the
# trees of the wide nets, so that scan_en's tree hangs from its buffer.
estimate_parasitics -placement
set unbuffered [buffer_every_port $port_buffer]
if {$unbuffered > 0} {
  error "$unbuffered ports without a buffer of their own"
}

# Scan enable and the resets are split into trees by the final positions of
# their loads, spare flops included.
buffer_wide_nets

# ---------------------------------------------------------------- repair and legalisation
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

optimize_mirroring
check_placement -verbose

# New buffers need their supplies, and the spares are skipped with a warning each.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $build_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_wns
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/2_place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/2_place_paths.rpt
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3 > $reports/2_place_hold.rpt

# ---------------------------------------------------------------- checks
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net
if {$unplaced > 0} {
  error "$unplaced instances unplaced"
}
# check_setup returns 1 when it finds nothing.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  error "unconstrained endpoints or unclocked registers"
}
