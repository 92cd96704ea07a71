# Cairngorm-PV payload verifier

Cairngorm-PV (`payload_verifier`) is the receive payload verifier of one
200GbE port of a traffic analyzer chip. It takes the header parser's TCP
payload stream at one 256-bit beat per cycle, checks every chunk that the
traffic generator wrote (stamp, CRC-32C and PRBS-31 pattern), tracks the
stream position of 1,024 connections, keeps four error counters per
connection and sends one 128-bit verdict record per chunk. It is a flat ASAP7
block closed at 1.0 GHz (SS, 0.63 V, 100 C) on the yield-approved cell list,
with about 35,900 placed cells and ten SRAM macros.

<img src="doc/layout.png" alt="Routed layout" width="300">

## Status

The block is **signed off at commit `6e5694f`**: `make signoff` in a fresh
clone of that commit, with an empty home folder, rebuilt every stage from
synthesis in 66 minutes, ended with SIGNOFF PASS (28 checks passed, the
`record` band included), and passed every one of the project's own checks
(run 07 in `runs/runs.rst`; the layout is that of run 06,
`runs/06_clock_macros_eco.rst`, which the build repeats exactly). Later
commits changed documents only. The RTL is frozen at commit `e358180` (see
`doc/plan.rst`, section 13).

The following table gives the targets of the requirements against the
measured results, all from run 07.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | sign-off `sdc`, `corners` |
| Setup, SS with 5% OCV, both modes | >= 0 | +35.5 ps (func); +4.49 ns (shift) | sign-off `slack` |
| Hold, SS and FF, both modes | >= 0 | +4.6 ps (FF); +19.8 ps (SS) | sign-off `slack` |
| Instances outside the approved list | 0 | 0 | `scripts/check_cells.tcl` on the final DEF |
| SLVT share of instances | <= 25% | 4.1% | `scripts/slvt_share.tcl` on the final DEF |
| Throughput | 256 Gb/s | 256 Gb/s | bench `FIGURE throughput_gbps` |
| Back-to-back segments of one connection | no stall | no stall | bench runs `ordering`, `workload`, `model_cases` |
| Verdict latency, uncontended | <= 16 cycles | 9 cycles | bench `FIGURE verdict_latency_cycles` |
| Static IR drop per rail | <= 2% | 1.46% VDD, 1.68% VSS (estimate, typical-only SRAM models) | sign-off `ir` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Synthesized cells | <= 1.5 x 92,000 | 29,830 | sign-off `size` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.78%, 99.10% | sign-off `coverage` |
| Clock skew, SRAM clock offset (own bounds 60 ps, 40 ps) | | 27.7 ps, 9.1 ps at SS | `scripts/clock_report.tcl` |

`signoff/pending` is empty. In the same run, `make eco-trial` ran the ECO
stage's repair branch on a copy of the layout with a 36.9 ps setup miss and a
5.1 ps hold miss planted, and sign-off timed the repaired copy at +3.6 ps
setup and +4.5 ps hold.

## Open

- Two mutants survive: `crc32c_engine.sv:312` (a CRC stage valid stuck at 1)
  and `counter_bank.sv:298` (the read flag that delays a clear's sweep, stuck
  at 0). The first is proved equivalent to the design at the block's ports by
  `make prove-crc-mutant` (`doc/formal.rst`), from a common state at the
  first core reset, with `scan_en` low and segments that keep the interface
  rules; the proof does not cover `XBAR_BYTES = 16`. The second lets
  `s_axis_tready` and CONTROL.CLEAR return up to two cycles earlier after a
  clear. The specification bounds the clear from above only (322 cycles,
  section 11, checked by the bench run `clear_time`), which an earlier end
  also meets, so no test of the specification can tell it apart. It rests on
  reasoning and probes, not a proof.
- Three branches stay uncovered, and each was read: `axil_slave.sv` 135 and
  279 (the core acknowledges before the slave can issue again) and
  `core_registers.sv` 136 (ID and unmapped addresses are answered by the AXI
  slave and never reach the core). No coverage exclusion is configured.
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
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement with its own checks, equivalence of the placed netlist, and the early sign-off; ends with `ci: N passed, N failed` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make final` | clock trees, routing, ECO stage, GDS |
| `make eco-trial` | the ECO stage on a copy of the routed layout with planted setup and hold misses, timed by sign-off |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks (approved cells, SLVT share, floorplan, clock skew and insertion, equivalence, scan shift simulation, four-state reset check, ECO trial, abstract and timing model checks) |
| `make views` | the hand-off views under `build/views`, from sign-off's extraction: database, GDS, LEF, netlists, SPEF, SDC of each mode, Liberty of each mode at SS and FF (listed in `doc/integration.rst`, section 8); the LEF and Liberty files are committed under `views/` |
| `make check-lef`, `make check-model` | the abstract against the GDS, pin table and tracks; the models at a small top level against flat timing (`make view-reference` first) |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (needs the `rumur` package; not in CI) |
| `make prove-crc-mutant` | the equivalence proof of the surviving CRC mutant (Yosys, SymbiYosys, ABC; about a minute); `make prove-crc-mutant-bad` shows it failing on a mutant that is not equivalent |

`build/` is the build folder. Every stage is redone when the content of its
inputs changes. A copy of the checkout with its build folder, elsewhere or
at another `THREADS`, redoes nothing.

Each of the project's own checks has a planted fault in
`signoff/payload_verifier.toml` (`[[fault]]`, with its scripts and patch in
`tests/faults/`), which sign-off's `faults` check runs on a copy of the
project and its build. The check must pass on the clean copy and fail on
the damaged one.

| Fault | Damage | Check |
|---|---|---|
| `unapproved_cell` | one INVx1 of the final DEF becomes the don't-use INVxp67 | `scripts/check_cells.tcl` |
| `slvt_heavy` | 30% of the final DEF's logic cells become SLVT | `scripts/slvt_share.tcl` |
| `misplaced_floorplan` | state bank 1 flipped to MY, `evt_valid` moved to the west edge, in the placed DEF | `make check-floorplan` |
| `late_macro_clock` | state bank 0's clock pin moved behind three buffers in the final DEF | `make check-clocks` |
| `unclocked_macro` | state bank 0's clock pin moved to the `rst_n` net in the final DEF | `make check-clocks` |
| `broken_scan_chain` | one scan flop's SI left open in the routed netlist | `make scan-sim` |
| `unreset_head_valid` | `head_valid` left out of the event queue's reset, in the RTL | `make xcheck` |
| `eco_router_marker` | a short added to the ECO trial's router report | `scripts/eco_trial_check.py` |

`signoff run signoff/payload_verifier.toml -j 4 --only faults` caught all
eight in 184 s, on the run 07 layout.

## Documents

| File | Contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, stream and stamp format, checks, state rules, records, counters, registers, resets |
| `doc/plan.rst` | design plan: units, pipeline, state loop, clocks, floorplan, budgets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: pins, clocks and skew, port timing, resets, power, scan |
| `doc/model_checking.rst` | the Murphi models |
| `doc/formal.rst` | the equivalence proof of the surviving CRC mutant |
| `runs/runs.rst` | the run table and a record of each run that decided something |
