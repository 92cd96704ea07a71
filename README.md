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

**Release 1.1 is in progress and not yet released.** It adds the FILTER
register, the record filter and ID revision 2 (`doc/interface.rst`, section
7.3) as an ECO on the routed 1.0 database (`flow/eco1.tcl`, `make eco1`),
with the 1.0 RTL unchanged and the 1.1 RTL, model and bench as the patches
of `eco/`. Run 12 (`runs/12_eco1.rst`) records the ECO and its sign-off
figures: 48 cells added (9 of them hold buffers), no 1.0 cell moved,
removed or resized, 108 nets routed again, setup +35.5 ps at SS and hold
+4.96 ps at FF in both modes, with `frozen`, `equiv`, `rtl`, `slack`,
`lvs`, `rebuilt` and `bench` passing in the ECO configuration
(`signoff/payload_verifier_eco1.toml`). What stays open for 1.1 is listed
under Open below; the release runs of 1.1 (`make signoff` in a fresh clone
and `--release` on the ECO configuration) have not been run.

**Release 1.0 is commit `b68353d`.** A fresh clone of that commit beside
the locked limits, with an empty home folder and an empty build folder, ran
`make signoff` and then `signoff run signoff/payload_verifier.toml
--release`. Both ended with SIGNOFF PASS (31 checks passed, with the 20
planted faults, the outline goal, the committed views and the record
judged; none open in the release bars), and every own check of `make
signoff` passed (run 11, `runs/11_release.rst`). Later commits change
documents only.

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
| Verdict latency, uncontended | <= 16 cycles | 9 cycles (10 at most) | bench `FIGURE verdict_latency_cycles` |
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

Release 1.1:

- The release runs of 1.1 have not been run: `make signoff` in a fresh
  clone beside the lock (both configurations and every own check) and
  `signoff run signoff/payload_verifier_eco1.toml --release`. The whole
  sign-off run of the ECO configuration with the folded bench did not
  finish (its faults, mutants, gatesim, drc, goals and record are not yet
  judged), and `runs/signoff.csv` has no row for it.
- The project's own equivalence check of the ECO netlist with the 1.1 RTL
  (`make eco1-equivalence`) ends undecided (exit 2, no relation between the
  registers found within its budget, also with the resets named), so it
  fails. The check proves the 1.0 routed netlist in 20 s. Sign-off's
  `equiv` (against the 1.1 synthesis) and `rtl` (against the 1.1 RTL) pass
  on the ECO netlist.
- The 1.1 bench leaves some of its own checks not yet seen to fail on a bad
  input, and does not exercise a FILTER write cut by a register reset
  (`runs/12_eco1.rst`, section 4).
- The 1.0 bench counted a one-beat segment taken at the edge where a clear
  ends in the counter epoch before the clear. No 1.0 run reached that case;
  the 1.1 bench patch counts it after the clear.
- `make check-lef` and `make check-model` were not run on the 1.1 views.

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
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the ECO configuration's lock, design and bench checks on the 1.1 sources, the CRC mutant proof, the flow through placement with its own checks, equivalence of the placed netlist, and the early sign-off; ends with `ci: N passed, N failed` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make final` | clock trees, routing, ECO stage, GDS |
| `make margins` | endpoints near their setup and hold limits from the sign-off run, and the hold buffers by path kind |
| `make eco-trial` | the ECO stage on a copy of the routed layout with planted setup and hold misses, timed by sign-off |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks (approved cells, SLVT share, floorplan, clock skew and insertion, equivalence, scan shift simulation, four-state reset check, ECO trial, abstract and timing model checks, CRC mutant proof, margins) for release 1.0, then the 1.1 ECO, its views, the ECO configuration's sign-off run and its own checks (approved cells, SLVT share, floorplan, clock report, equivalence, scan shift simulation, four-state reset check) |
| `make eco1` | release 1.1: the ECO on the routed 1.0 database, its final report, DEF, netlist and GDS (`build/layout/payload_verifier_eco1.*`) |
| `make eco1-source`, `make eco1-synth` | the 1.1 sources (committed sources with the patches of `eco/`) in `build/eco1/src`, and their synthesis |
| `make eco1-views` | the 1.1 hand-off views under `build/views_eco1`; the LEF and Liberty files are committed under `views/release_1.1/` (also built by `make views`) |
| `make eco1-signoff` | the ECO configuration's sign-off run and its own checks |
| `make views` | the hand-off views under `build/views`, from sign-off's extraction: database, GDS, LEF, netlists, SPEF, SDC of each mode, Liberty of each mode at SS and FF (listed in `doc/integration.rst`, section 8); the LEF and Liberty files are committed under `views/` |
| `make check-lef`, `make check-model` | the abstract against the GDS, pin table and tracks; the models at a small top level against flat timing (`make view-reference` first) |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (needs the `rumur` package; not in CI) |
| `make prove-crc-mutant` | the equivalence proof of the surviving CRC mutant (Yosys, SymbiYosys, ABC; about a minute); `make prove-crc-mutant-bad` shows it failing on a mutant that is not equivalent |

`build/` is the build folder. Every stage is redone when the content of its
inputs changes. A copy of the checkout with its build folder, elsewhere or
at another `THREADS`, redoes nothing.

Every planted fault of sign-off's `faults` check stands in
`signoff/payload_verifier.toml`, with its patch or script in `tests/faults/`.
`runs/10_release.rst` lists each with the item that caught it; run 11
(`runs/11_release.rst`) caught them all again.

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
