# Cairngorm-PV payload verifier

Cairngorm-PV (`payload_verifier`) is the receive payload verifier of one
200GbE port of a traffic analyzer chip. It takes the header parser's TCP
payload stream at one 256-bit beat per cycle, checks every chunk that the
traffic generator wrote (stamp, CRC-32C and PRBS-31 pattern), tracks the
stream position of 1,024 connections, keeps four error counters per
connection and sends one 128-bit verdict record per chunk. It is a flat ASAP7
block closed at 1.0 GHz (SS, 0.63 V, 100 C) on the yield-approved cell list,
with about 35,900 placed cells and ten SRAM macros.

<img src="doc/layout.png" alt="Routed layout, release 1.0" width="240"> <img src="doc/layout_1.1.png" alt="Routed layout, release 1.1" width="240"> <img src="doc/layout_1.2.png" alt="Routed layout, release 1.2" width="240">

The pictures show the routed 1.0 layout (`make picture`) and the 1.1 ECO layout (`make eco1-picture`), drawn from final DEFs equal to those of the run 12 release run, and the 1.2 layout of run 14 (`make release12-picture`). `doc/clock_tree_1.2.png` draws the 1.2 clock trees.

## Status

**Release 1.2 is commit `4d4b118`.** It is a new layout of the 1.1
function under the 1.1 abstract (`flow/release12`, `make release12`), with
clock leaves of its own for the payload input registers, a delay chain
that brings `axil_clk` to the insertion of `clk`, SRAM clock pins at stated
arrivals, scan chains ordered by clock leaf after the tree and hold repair
on missing ends only (`doc/plan.rst`, section 15). Run 13
(`runs/13_hold_cause.rst`) gives the causes of the 1.1 hold buffers and run
14 (`runs/14_release12.rst`) the trials, the layout and the release run. A
fresh clone of commit `4d4b118` beside the locked limits, with an empty
home folder and an empty build folder, ran `make signoff RELEASE=1
SIGNOFF_CORES=12 THREADS=8` in 167 minutes. It rebuilt 1.0 and the 1.1 ECO
to their recorded checksums, built the 1.2 layout and views, and ran the
1.2 configuration's sign-off with the release bars, which ended with
SIGNOFF PASS (32 checks passed, with the frozen 1.1 abstract, the 1.2
goals, the 13 planted faults, the committed 1.2 views and the record
judged). Every own check of 1.2 passed. Its final DEF and netlist equal
those of layout F in run 14, from which the pictures are drawn. The
following table gives the 1.2 figures against the 1.2 targets, all from
that release run.

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Hold buffers (`make margins` classification) | <= 1,500 | 3,072 | 883 | `make margins-release12` |
| Setup, SS, `func` | >= +30 ps | +34.0 ps | +33.0 ps | sign-off `slack`, `goals` |
| Hold, FF and SS, both modes | >= 0 | +3.6 ps; +17.1 ps | +2.5 ps; +15.1 ps | sign-off `slack` |
| Cell area | < 5,756.9 um2 | 5,756.9 um2 | 5,568.2 um2 | sign-off `placement`, `goals` |
| Power, same workload and window | < 60.12 mW | 60.12 mW | 60.015 mW (estimate: SRAMs typical only) | sign-off `power`, `goals` |
| Ports, pins, pin order, outline of 1.1 | unchanged | -- | unchanged | sign-off `frozen`, `make check-lef-pins` |
| Register arrival spread, `clk`, SS | <= 40 ps | 27.7 ps | 33.9 ps | `make check-clocks-release12` |
| Mean insertion, `axil_clk` less `clk`, SS | within 20 ps | -89.9 ps | -8.3 ps | `make check-clocks-release12` |
| SRAM clock pins against stated arrival, SS | within 40 ps | -- | 16.3 ps at most | `make check-clocks-release12` |
| Scan chains; clock domain changes | 16; fewest | 16; -- | 16 of 430 and 431 flops; 1 | `make scan-sim`, `scan_order.rpt` |
| Equivalence with the 1.1 RTL | proved | EQUIVALENT | EQUIVALENT | `make release12-equivalence` |
| Approved cells; SLVT share | 0 outside; <= 25% | 0; 4.1% | 0; 4.3% | `scripts/check_cells.tcl`, `scripts/slvt_share.tcl` |
| 1.0 and 1.1 rebuilt to their checksums | equal | -- | equal | `make check-release-checksums` |
| 1.2 timing models against flat timing | within 10 ps | 7.1 ps | 6.3 ps | `make release12-check-model` |
| Throughput; verdict latency | 256 Gb/s; <= 16 cycles | 256 Gb/s; 9 cycles | 256 Gb/s; 9 cycles | sign-off `bench` (16 of 16 runs) |
| Static IR drop per rail | <= 2% | 1.46% VDD, 1.68% VSS | 1.46% VDD, 1.68% VSS (estimate) | sign-off `ir` |
| DRC, LVS, routing | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.79%, 99.11% | 99.79%, 99.11% | sign-off `coverage` |
| Planted faults caught | all | 7 of 7 | 13 of 13 | sign-off `faults` |
| Committed 1.2 views equal to a rebuild | all | 5 of 5 | 5 of 5 | sign-off `rebuilt` |

**Release 1.1 is commit `2bc7c76`.** It adds the FILTER
register, the record filter and ID revision 2 (`doc/interface.rst`, section
7.3) as an ECO on the routed 1.0 database (`flow/eco1.tcl`, `make eco1`),
with the 1.0 RTL unchanged and the 1.1 RTL, model and bench as the patches
of `eco/`. A fresh clone of that commit beside the locked limits, with an
empty home folder and an empty build folder, ran `make signoff RELEASE=1
SIGNOFF_CORES=12 THREADS=8` in 224 minutes. It rebuilt 1.0 and the ECO from
the committed files and ran both sign-off configurations with the release
bars. Both ended with SIGNOFF PASS (1.0: 31 checks passed; 1.1: 32 passed,
with the frozen 1.0 database, the ECO goals, the 7 planted ECO faults, the
committed 1.1 views and the record judged), and every own check of both
halves passed (run 12, `runs/12_eco1.rst`, section 5.3). Its final DEFs and
netlists of 1.0 and 1.1 equal those of the main build.

The ECO adds 51 cells (11 of them hold buffers), moves, removes and resizes
no 1.0 cell, and routes 112 nets again. The following table gives the 1.1
figures that differ from 1.0's, from that release run at commit `2bc7c76`.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Setup, SS with 5% OCV, both modes | >= 0 | +34.0 ps (func); +4.49 ns (shift) | sign-off `slack` |
| Hold, SS and FF, both modes | >= 0 | +3.6 ps (FF); +17.1 ps (SS) | sign-off `slack` |
| ECO goals: cells moved, removed, added; nets routed again | 0, 0, <= 200, <= 1,000 | 0, 0, 51, 112 | sign-off `goals`, `frozen` |
| Frozen ports, pins, pin order, outline, 1.0 placement | unchanged | unchanged | sign-off `frozen` |
| Planted faults of the ECO caught | all | 7 of 7 | sign-off `faults` |
| Committed 1.1 views equal to a rebuild | all | 5 of 5 | sign-off `rebuilt` |
| Equivalence of the ECO netlist with the 1.1 RTL | proved | EQUIVALENT | `make eco1-equivalence` |
| Instances outside the approved list; SLVT share | 0; <= 25% | 0; 4.1% | `scripts/check_cells.tcl`, `scripts/slvt_share.tcl` on the ECO DEF |

The other rows of the 1.0 table below hold at 1.1 in the same release run:
throughput 256 Gb/s, verdict latency 10 cycles at most at `XBAR_BYTES = 32`
(2 cycles more at 16), the outline, DRC, LVS, routing, IR drop (1.46% VDD,
1.68% VSS, estimates), mutants (29 of 30 and 19 of 20) and coverage (99.79%
lines, 99.11% branches) on the 1.1 sources.

**Release 1.0 is commit `b68353d`.** A fresh clone of that commit beside
the locked limits, with an empty home folder and an empty build folder, ran
`make signoff` and then `signoff run signoff/payload_verifier.toml
--release`. Both ended with SIGNOFF PASS (31 checks passed, with the 20
planted faults, the outline goal, the committed views and the record
judged; none open in the release bars), and every own check of `make
signoff` passed (run 11, `runs/11_release.rst`). Later commits leave the
1.0 RTL, constraints, layout scripts and views as they are, and the `make
signoff` of run 12 rebuilt the 1.0 final DEF unchanged.

The following table gives the targets of the requirements against the
measured results, all from run 11: the rows of sign-off's checks from its
release run, the rows of the project's own checks from its `make signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | sign-off `sdc`, `corners` |
| Setup, SS with 5% OCV, both modes | >= 0 | +35.5 ps (func); +4.49 ns (shift) | sign-off `slack` |
| Hold, SS and FF, both modes | >= 0 | +4.6 ps (FF); +19.8 ps (SS) | sign-off `slack` |
| Die area (outline goal) | <= 31,500 um2 | 31,423 um2 (145.476 x 216.000 um) | sign-off `goals`, `placement` |
| Instances outside the approved list | 0 | 0 | `scripts/check_cells.tcl` on the final DEF |
| SLVT share of instances | <= 25% | 4.1% | `scripts/slvt_share.tcl` on the final DEF |
| Throughput | 256 Gb/s | 256 Gb/s | bench `FIGURE throughput_gbps` |
| Back-to-back segments of one connection | no stall | no stall | bench runs `ordering`, `workload`, `model_cases` |
| Verdict latency, uncontended | <= 16 cycles | 9 cycles (10 at most) at `XBAR_BYTES = 32`, 2 cycles more at 16 | bench `FIGURE verdict_latency_cycles` |
| Static IR drop per rail | <= 2% | 1.46% VDD, 1.68% VSS (estimate, typical-only SRAM models) | sign-off `ir` |
| Power at 1.0 GHz on the workload | | 60.1 mW, 48.4 mW of it in SRAMs (estimate) | sign-off `power` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Synthesized cells | <= 1.5 x 92,000 | 29,830 | sign-off `size` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.78%, 99.10% | sign-off `coverage` |
| Planted faults caught | all | 20 of 20 | sign-off `faults` (`runs/11_release.rst`) |
| Committed views equal to a rebuild | all | 5 of 5 | sign-off `rebuilt` |
| Clock skew, SRAM clock offset (own bounds 60 ps, 40 ps) | | 27.7 ps, 9.1 ps at SS | `scripts/clock_report.tcl` |
| Timing models against flat timing (own bound 10 ps) | | 7.1 ps at SS, 5.3 ps at FF | `scripts/check_model.py` |

`signoff/pending` is empty. Run 08 (`runs/08_margins.rst`) records the
margins of this layout: no endpoint within 20 ps of setup at SS, 49 within
10 ps of hold at FF, and 3,061 hold buffers, two fifths of them on scan
paths.

## Open

Release 1.2:

- Hold at FF is +2.5 ps, with the ECO's margin of 3 ps on the router's
  extraction. Flat timing of the chip can read hold inside a block a few
  picoseconds worse than the block alone, so the chip must time the
  block's FF hold flat (`doc/integration.rst`, section 11).
- The 15 `record` rows of the 1.2 configuration in `runs/signoff.csv` were
  written by a run with `--only` on the same layout. The release run's
  `record` check compared its figures with them, and all 15 were equal.
- Layout G, without the input register leaves, ended with 885 hold
  buffers against F's 883 and missed the setup goal, so whether the leaves
  pay for their 0.08 mW of clock power is open (run 14, section 3).
- The SRAM clock figures rest on typical-only macro views and are
  estimates. With the SRAM delays and checks raised by 20% (design review
  RR-10, `make macro-derate-release12`), 1.2 misses hold at FF by 5.9 ps
  on 45 SRAM input pins of four macros, where 1.1 keeps +2.9 ps. Every
  other group meets (run 14, section 4.6).

- The landing checks take 39 minutes against the aim of 20, led by the
  1.2 function check and its bench builds (section "Landing checks"). In
  that check the mutant `pattern_checker.sv:360` survives (18 of 20 in the
  control set), where the release run set it aside (19 of 20). It is proved
  equivalent by `make prove-pattern-mutant` (release 1.1 below).
- The placed pins are compared with the 1.1 abstract without USE, which the
  clock tree stage sets, so a pin's USE is held only by `make signoff`.

Release 1.1:

- Commits after `2bc7c76` change the benches (the carriage return fix and
  the new FILTER cuts and reads below) and add the pattern checker proof.
  Sign-off's bench check passes the changed benches on both configurations
  and the proof passes, but no whole sign-off run has been made on them.
- The mutant `pattern_checker.sv:360` (`end_ctx` stuck at 1 in
  `end_ctx == ctx`) survived the 1.1 mutation run at `e139c33` (18 of 20 in
  the control set). The 1.0 runs and the 1.1 release run at `2bc7c76` set it
  aside by sign-off's rule and never ran it (19 of 20). It changes no port of the block:
  the state that it leaves unadvanced is always loaded from the next seed
  before it is read. Applied by hand, it passes the 1.0 bench in Verilator
  and both benches in the four-state simulator, so no test was added
  (`runs/12_eco1.rst`, section 4). `make prove-pattern-mutant` proves it
  equivalent to the design at the ports of the chunk datapath, under the
  assumptions of the CRC mutant proof and for `XBAR_BYTES = 32` only
  (`doc/formal.rst`, section 5). Both mutant proofs share one weakness of
  the miter: the common start state is shown in the first cycle only, and
  a flop with an enable that is not enabled then holds zero afterwards
  rather than its start value (`doc/formal.rst`, section 2.3).

- In every bench run the FILTER writes cut by `axil_rst_n` after both
  handshakes were carried out, so the outcome in which such a write is
  dropped has never been seen on the design. The slave issues the request
  before its synchronized reset acts, so no cut that keeps to the AXI rules
  is expected to reach it. Writes cut before both handshakes now reach the
  dropped outcome: `filter_registers` cuts two each with only the AW, only
  the W and neither handshake done, and ENABLE, the records and a later
  write are checked against it. With one handshake, the bench takes the
  write that an AXI reset drops (Interface specification, section 3.2) as
  not carried out, since section 7.3 speaks only of complete writes. The
  cut with neither handshake has no bad input of its own
  (`runs/12_eco1.rst`, section 4).
- The half of the FILTER read rule that requires the old value (an R
  handshake before the later of the AW and W handshakes) now has a bad
  input, `tests/faults/eco1_bench_read_early.patch`, which the earlier 1.1
  bench passed. The bad inputs of the 1.1 checks were run in the
  four-state simulator only. Sign-off's bench check passes the 1.1 bench
  with the new cuts and reads, 16 of 16, at commit `5d7463e`
  (`runs/12_eco1.rst`, section 4).
- `model_cases` failed in the four-state simulator with `unknown command
  clea` on every case file, on the 1.0 and 1.1 sources. The bench wrote the
  carriage return as `"\r"`, which is not an escape of IEEE 1800 (section
  5.9.1), so that simulator took it as the letter r and split words on it.
  The bench now gives the byte code (`8'h0D`), and the four-state bench passes
  12 of 12 runs on both sources (`runs/12_eco1.rst`, section 4). Sign-off's
  bench check passes the changed bench on both configurations, 16 of 16
  each (`--only lock,design,bench`, at commits `d9c47e0` for 1.0 and
  `5d7463e` for 1.1).
- The 1.0 bench counted a one-beat segment taken at the edge where a clear
  ends in the counter epoch before the clear. No 1.0 run reached that case;
  the 1.1 bench patch counts it after the clear.
- The six kept bench faults (`tests/faults/eco1_bench_*.patch`) fail their
  runs in the four-state simulator and are not entries of sign-off's
  `faults` check.

Release 1.0:

- The mutant `counter_bank.sv:298` (the read flag that delays a clear's
  sweep, stuck at 0) survives. It lets `s_axis_tready` and CONTROL.CLEAR
  return up to two cycles earlier after a clear. The specification bounds
  the clear from above only (322 cycles, section 11, checked by the bench run
  `clear_time`), which an earlier end also meets, so no test of the
  specification can tell it apart. This rests on reasoning and probes, not a
  proof. The `clear_time` run never hit the one cycle by which a counter read
  can delay the sweep, so that part of the bound rests on reading the RTL.
- The mutant `crc32c_engine.sv:312` also survives the mutation run, and is
  proved equivalent to the design at the ports of the chunk datapath by
  `make prove-crc-mutant` (`doc/formal.rst`). The proof starts from a common
  state at a core reset, holds `scan_en` low, assumes segments that keep the
  interface rules and covers `XBAR_BYTES = 32` only. Before the first core
  reset the two can differ.
- Three branches stay uncovered, and each was read: `axil_slave.sv` 135 and
  279 (the core acknowledges before the slave can issue again) and
  `core_registers.sv` 136 (ID and unmapped addresses are answered by the AXI
  slave and never reach the core). No coverage exclusion is configured.
- The own checks have known limits. The ECO trial check leaves timing to
  sign-off's slack run of the repaired copy. The broken-chain fault is caught
  by the chain trace ahead of the scan simulation. The reset fault runs the
  four-state check on the RTL, not on the routed netlist. The LEF check does
  not judge M8, M9, via layers or pin sizes. The event queue's stop check
  in `full_queues` rests on the plan's pipeline stages as well as on the
  specification.
- The timing models accept input arrivals up to 6.1 ps (SS) and 4.9 ps (FF)
  earlier than flat timing for hold, and the SDC views come from the SS
  session (`doc/integration.rst`, section 9).
- The bench replays the three Murphi cases by fixed file names, so a new case
  file must be added to the bench by hand.
- The clock tree builder places the roots and trunks. A root and trunk placed
  by script were tried and dropped (`doc/plan.rst`, section 8.3). The
  `axil_clk` tree is about 90 ps shorter than the `clk` tree, which hold
  repair on the crossings absorbs.

## Building

The project needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Verilator,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

| Command | Result |
|---|---|
| `make ci` | the test command (section "Landing checks" below); ends with `ci: N passed, N failed` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make final` | clock trees, routing, ECO stage, GDS |
| `make margins` | endpoints near their setup and hold limits from the sign-off run, and the hold buffers by path kind |
| `make eco-trial` | the ECO stage on a copy of the routed layout with planted setup and hold misses, timed by sign-off |
| `make signoff` | release 1.2: rebuilds 1.0 and the 1.1 ECO and compares their final DEFs and netlists with `views/release_checksums.sha256`, then the 1.2 layout and views, the 1.2 configuration's sign-off run and its own checks (pin comparison with the 1.1 LEF, abstract and timing model checks, approved cells, SLVT share, floorplan, clock report with the 1.2 bounds, hold buffers against 1,500, equivalence, scan shift simulation, four-state reset check); with `RELEASE=1` the sign-off run holds the release bars, which makes it the release run |
| `make signoff-all` | the sign-off runs and own checks of all three configurations: 1.0 (with its ECO trial, checks and proofs), the 1.1 ECO, then 1.2 |
| `make release12` | release 1.2: the 1.1 netlist laid out with the 1.2 clock, scan and hold scripts of `flow/release12`, its ECO and GDS (`build/layout/payload_verifier_release12.*`); `make release12-place` (which also writes the floorplan and placement DEFs and the placement's abstract), `-cts`, `-grt` and `-route` stop earlier |
| `make release12-check-cells-placed`, `-slvt-placed`, `-floorplan-placed`, `-pins-placed`, `-equivalence-placed`, `make release12-early` | the landing checks of the 1.2 placement: approved cells, SLVT share, floorplan and scan targets with the 1.2 flow settings, pins, pin order and outline against the committed 1.1 LEF (USE aside, since the clock nets are marked only by the clock tree stage), equivalence with the 1.1 RTL, and `signoff run --early` with the 1.2 configuration |
| `make release12-views`, `make views` | the 1.2 hand-off views under `build/views_release12`; the LEF and Liberty files are committed under `views/release_1.2/`. `make base-views` and `make eco1-views` build those of 1.0 and 1.1 |
| `make check-clocks-release12`, `make margins-release12`, `make check-lef-pins` | the 1.2 clock report with its bounds, the hold buffers by kind against 1,500 and beside 1.1's, and the 1.2 LEF's pins against the 1.1 LEF |
| `make macro-derate-release12` | the 1.2 slack into and out of the SRAMs with their delays and checks raised by 20%, at SS and FF; a group that misses is reported, not failed |
| `make release-checksums`, `make check-release-checksums` | write and check the checksums of the released 1.0 and 1.1 final DEFs and netlists |
| `make hold-cause` | run 13: the causes of the hold buffers of the 1.1 layout |
| `make release12-picture`, `make release12-clock-picture` | `doc/layout_1.2.png` and `doc/clock_tree_1.2.png` |
| `make eco1` | release 1.1: the ECO on the routed 1.0 database, its final report, DEF, netlist and GDS (`build/layout/payload_verifier_eco1.*`) |
| `make eco1-source`, `make eco1-synth` | the 1.1 sources (committed sources with the patches of `eco/`) in `build/eco1/src`, and their synthesis |
| `make eco1-views` | the 1.1 hand-off views under `build/views_eco1`; the LEF and Liberty files are committed under `views/release_1.1/` |
| `make eco1-signoff` | the ECO configuration's sign-off run and its own checks |
| `make eco1-check-lef`, `make eco1-check-model` | the checks of `make check-lef` and `make check-model` on the 1.1 views, against the ECO layout's flat timing |
| `make base-views` | the 1.0 hand-off views under `build/views`, from sign-off's extraction: database, GDS, LEF, netlists, SPEF, SDC of each mode, Liberty of each mode at SS and FF (listed in `doc/integration.rst`, section 8); the LEF and Liberty files are committed under `views/` |
| `make check-lef`, `make check-model` | the abstract against the GDS, pin table and tracks; the models at a small top level against flat timing (`make view-reference` first) |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (needs the `rumur` package; not in CI) |
| `make prove-crc-mutant` | the equivalence proof of the surviving CRC mutant (Yosys, SymbiYosys, ABC; about a minute); `make prove-crc-mutant-bad` shows it failing on a mutant that is not equivalent |
| `make prove-pattern-mutant` | the equivalence proof of the pattern checker survivor (about four minutes); `make prove-pattern-mutant-bad` shows it failing on a variant that is not equivalent (about eight minutes) |

### Landing checks

`make ci` writes the 1.1 sources and then runs three lanes side by side.
Each step prints its time, and a step that fails does not stop its lane.
The following table lists the lanes.

| Lane | Steps, in order |
|---|---|
| 1.2 function | `signoff run signoff/payload_verifier_release12.toml --only lock,design,bench,mutants,coverage` on the 1.1 sources |
| 1.0 function | the same checks with `signoff/payload_verifier.toml` on the 1.0 sources, then `make prove-crc-mutant` and `make prove-pattern-mutant` |
| layouts | `make release12-place` (synthesis of the 1.1 sources, then floorplan and placement with the 1.2 flow) with the six 1.2 landing checks above, then `make place` with `check-cells`, `slvt-share`, `check-floorplan`, `equivalence-placed` and `early` |

The 1.1 configuration (`signoff/payload_verifier_eco1.toml`) is not run
on its own, because the 1.2 configuration runs the same sources and bench.

In run 15 (`runs/15_landing_checks.rst`), `.ci/run` in a fresh clone of
commit `e7a5c32` with an empty home folder passed 18 of 18 steps in 39
minutes (2,353 s). The 1.2 function lane took 2,351 s, the 1.0 lane 1,066 s
and the layouts lane 434 s. This misses the aim of 20 minutes, and the step
that the aim cannot hold is the 1.2 function check, at 39 minutes. Its three
builds of the bench (bench, coverage and mutants, side by side) take about
36 minutes each, because the two-state simulator inlines every task into the
bench's main process, which becomes one C++ function of about 113,000 lines.
A bench with one process per test built in under 2 minutes with the same
output in every run, but the bench and its patch are locked files, so it was
not kept. The 1.0 steps run beside that step and add no time.

`build/` is the build folder. Every stage is redone when the content of its
inputs changes. A copy of the checkout with its build folder, elsewhere or
at another `THREADS`, redoes nothing.

Every planted fault of sign-off's `faults` check stands in
`signoff/payload_verifier.toml`, with its patch or script in `tests/faults/`.
`runs/10_release.rst` lists each with the item that caught it; run 11
(`runs/11_release.rst`) caught them all again. The seven faults of the 1.1
ECO stand in `signoff/payload_verifier_eco1.toml`, each with the bench run
or check that catches it.

## Documents

| File | Contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, stream and stamp format, checks, state rules, records, counters, registers, resets |
| `doc/plan.rst` | design plan: units, pipeline, state loop, clocks, floorplan, budgets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: pins, clocks and skew, port timing, resets, power, scan |
| `doc/model_checking.rst` | the Murphi models |
| `doc/formal.rst` | the equivalence proofs of the surviving CRC and pattern checker mutants |
| `runs/runs.rst` | the run table and a record of each run that decided something |
