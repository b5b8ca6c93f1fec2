# rsm: MAC PHY-block reassembler

`rsm` reassembles MAC frames from the PHY blocks (PBs) of the four feeder ports
of a power-line access concentrator. Four AXI4-Stream lanes check each PB's
CRC-32 and stage it in SRAM, a tracker judges it against its station's
32-slot receive window and returns a 64-bit SACK record, a merge unit writes
verified bodies to the packet buffer over a 128-bit AXI4 master, and a release
unit reads every window in order, delineates the MAC frames, checks their ICV
and streams the MSDUs out on 128-bit AXI4-Stream. The block is hardened in
sky130 (sky130_fd_sc_hd, eight sky130_sram_macros) at 75 MHz.

![Placed rsm block](runs/figures/rsm_placed.png)

The picture shows the placed block: the four staging SRAMs in the west half
around the corridor, the station-record, descriptor and context SRAMs in the
east half.

## Targets and results

Function figures come from commit e9fe4bf (the bench, mutants and goals
through `signoff run signoff/rsm.toml --only lock,design,bench,mutants,goals`,
and coverage through `--only coverage`). Synthesis and placement figures come
from commit 609ad50 through `make place`, which a CI run on a clean clone of
that commit repeated exactly. Placement timing uses ideal clocks and
placement parasitics, so it is a trial figure and not sign-off. The clock tree
figures come from run c1 of the table in runs/. Every figure that rests on the
SRAMs' timing rests on their typical-only views and is an estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, OCV | slack >= 0 | +0.02 ns WNS, 0 TNS (placed, ideal clocks) | `make place` |
| placed timing before the first full pass | WNS >= -0.67 ns | +0.02 ns | `make place` |
| hold at ff_n40C_1v95 | slack >= 0 | -0.004 ns (placed, before hold repair) | `make place` |
| insertion delay on clk_core | <= 3.5 ns, SRAM pins included | 3.33 to 3.80 ns at ss (missed), 1.31 to 1.52 ns at ff | run c1 |
| clock skew | <= 0.6 ns | 0.47 ns at ss, 0.21 ns at ff | run c1 |
| scan | 8 chains within 5% | 8 chains of 1,781 to 1,782 flops (0.06%), 2 lockup latches | `make place` |
| clock gating | throughout | 92.8% of flops behind 415 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | 1.601, 46.03% at the floorplan (45.99% by the floorplan check) | `make place` |
| pin edges, macro keep-outs, layers | as specified | pass | `make check-floorplan` |
| spare cells | >= 2% of instances, <= 60 um | 815 groups, 12.76% of logic instances, farthest site 54.7 um | `make check-floorplan` |
| routability | no global-route overflow | 2,022 units (met1 533, met2 617, met3 595, met4 277); 1,673 before the read registers were placed | `make groute` |
| static IR drop | <= 2.5% per rail | not measured: no routed database yet | |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release over all stations | drain within an ideal release + 68 cycles | 2,635 against 1,950 (missed by 685) | bench, test=stations |
| mutants | sign-off bars | all modules passed; control logic 14 of 20 (bar 14) | sign-off mutants |
| coverage | 90% of lines and branches | 98.8% of lines, 98.4% of branches | sign-off coverage |
| size | about 36,000 cells | 45,273 cells at STATIONS = 48 (26% over) | `make synth` |

## Status

Closed:
- Specification, interface manual, integration notes and review table (doc/).
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48. The tracker's landed bitmaps
  are read through one shared row port (review finding R3-1), which cut the
  global-route overflow from 21,360 to 1,673 units and the block from 49,104
  to 45,273 cells.
- Self-checking top-level bench of twelve runs, all passing through the
  sign-off command, with mutants in CI.
- Constraints for both modes; synthesis with hierarchy and clock gating;
  floorplan, power grid, scan replacement and stitching by location with
  lockup latches, read registers placed beside their SRAMs, spare cells and
  placement with setup met at the slow corner; the floorplan check script,
  which also fails on a damaged copy.
- The project's own checks are written (flow/checks.mk): scan shift
  simulation, a four-state Icarus reset simulation with its own SRAM models,
  the clock insertion, skew and slew report, and the spare and chain check.
  Each is seen to fail on a damaged input (`make checks-bad`).

Open:
- Routability: 2,022 units of global-route overflow remain at the south-west
  corner of the station-record SRAM, in the tracker's cluster (run record
  Global route: the row port and the tracker cluster). After the clock tree
  the global route leaves 5,186 units (run g9). Detailed routing has not
  started, so there is no GDS and no full sign-off run yet.
- Clock tree: the scripted trunk (flow/cts.tcl) reaches 3.33 to 3.80 ns of
  insertion at the slow corner, over the 3.5 ns cap, and balances with about
  6,400 delay cells.
- Release over many stations: the stations run drains 685 cycles later than
  an ideal release of the same landings plus the pipeline. The packet-buffer
  read port is 99% busy, and reading PB padding and re-reading header beats
  cost most of the gap (review finding L-3, signoff/pending).
- Six control-logic mutants survive without a better test: the merge
  arbiter's last round-robin step, two in the release read look-ahead, the
  release's window-event station register and two in its stalled mark. Each
  changes nothing at the ports that a short run can reach, or nothing at all;
  none is yet proved equivalent.
- The block is about 26% above the planned 36,000 cells (run record
  Synthesis: cell count and the size parameter).
- RTL freeze has not been declared, and coverage is not yet in CI.
- The locked size limit (cells = 72000) misstates the requirements' plan of
  about 36,000 cells; signoff/pending carries the row.
- Revision B.

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench, mutants and goals through the
sign-off command, synthesis, placement, the early sign-off check on the placed
database and the floorplan check on the placed database and on a damaged
copy, and ends with a pass and fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make cts`, `make route`, `make final`,
`make views-handoff`, `make signoff` (every stage to GDS, then the sign-off
command and `make own-checks`), `make checks-bad`, `make unit` and
`make model`. `make unit` runs the unit benches of the ingress, merge,
release, register and tracker units; `make model` runs the Murphi models and
needs the Debian package rumur. `build/` holds every result and may be a link
to a cache folder.

Tools: the `signoff` sign-off command, OpenROAD, Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, scan and reset simulations, SRAM models, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage, the project's check targets |
| scripts/ | CI, floorplan, scan, clock and report scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs and run records |
