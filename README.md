# Cairngorm-PV payload verifier

Cairngorm-PV (`payload_verifier`) is the receive payload verifier of one
200GbE port of a traffic analyzer chip. It takes the header parser's TCP
payload stream at one 256-bit beat per cycle, checks every chunk that the
traffic generator wrote (stamp, CRC-32C and PRBS-31 pattern), tracks the
stream position of 1,024 connections, keeps four error counters per
connection and sends one 128-bit verdict record per chunk. It is a flat ASAP7
block closed at 1.0 GHz (SS, 0.63 V, 100 C) on the yield-approved cell list,
with about 36,500 instances and ten SRAM macros.

<img src="doc/layout.png" alt="Routed layout" width="300">

## Status

The block is **not signed off**. The whole sign-off run of the routed layout
passes every check but the ones listed under "Open" below. The RTL is frozen
at commit `e358180` (see `doc/plan.rst`, section 13).

The following table gives the targets of the requirements against the
measured results. Layout figures come from the whole sign-off run
`of run 05 (`runs/05_grid_and_final.rst`) on the layout of commit `a85ac68``; bench figures from the same run's bench.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | sign-off `sdc`, `corners` |
| Setup, SS with 5% OCV, both modes | >= 0 | +44.8 ps (func, SS); shift +4.54 ns | sign-off `slack` |
| Hold, SS and FF, both modes | >= 0 | +2.2 ps (FF); +17.3 ps at SS | sign-off `slack` |
| Instances outside the approved list | 0 | 0 | `scripts/check_cells.tcl` on the final DEF |
| SLVT share of instances | <= 25% | 4.2% | `scripts/slvt_share.tcl` |
| Throughput | 256 Gb/s | 256 Gb/s | bench `FIGURE throughput_gbps` |
| Back-to-back segments of one connection | no stall | no stall | bench runs `ordering`, `workload` |
| Verdict latency, uncontended | <= 16 cycles | 9 cycles | bench `FIGURE verdict_latency_cycles` |
| Static IR drop per rail | <= 2% | 1.46% VDD, 1.68% VSS (estimate) | sign-off `ir` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Synthesized cells | <= 1.5 x 92,000 | 29,830 | sign-off `size` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.1%, 97.9% | sign-off `coverage` |

1.46% VDD, 1.68% VSS (estimate)_NOTE

## Open

- The layout's own clock report puts the `clk` SRAM clock pins 43.6 ps from
  the register mean at SS, over the flow's own bound of 40 ps
  (`signoff/pending`). Sign-off's `clocks` check passes.
- Three mutants survive the bench although each got a new test:
  `axil_slave.sv:142` (a write while the core is busy), `crc32c_engine.sv:312`
  (a CRC stage valid stuck at 1) and `counter_bank.sv:298` (a read flag stuck
  at 0). The mutant check passes with 28 of 30 and 19 of 20.
- Seven branches are not covered (`axil_slave.sv` 135, 142, 279 and
  `core_registers.sv` 136, 174, 178, 209), among them a read dropped by an AXI
  reset and a write during a clear. Coverage passes at 99.1% and 97.9%.
- The bench's `model_cases` run holds directed cases of its own; the three
  cases that the Murphi models wrote into `tests/cases/model_*.txt` are not
  replayed by it yet.
- The clock tree builder places the root and trunk itself; the hook sets the
  wire model, skew bound, approved buffers and the SRAM clock pins, and pulls
  clock gates to their registers, but no trunk is placed by script. The
  `axil_clk` tree is about 90 ps earlier than `clk`, which hold repair absorbs.
- The ECO stage found nothing to fix, so its repair branch has not run on a
  real violation.
- A whole `make signoff` from a fresh clone was not run; run 05 rebuilt every
  stage from synthesis in a fresh build folder from the committed sources.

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
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks (approved cells, SLVT share, floorplan, clock skew and insertion, equivalence, scan shift simulation, four-state reset check) |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under `build/views` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (needs the `rumur` package; not in CI) |

`build/` is the build folder. Every stage is redone when the content of its
inputs changes.

## Documents

| File | Contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, stream and stamp format, checks, state rules, records, counters, registers, resets |
| `doc/plan.rst` | design plan: units, pipeline, state loop, clocks, floorplan, budgets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: pins, clocks and skew, port timing, resets, power, scan |
| `doc/model_checking.rst` | the Murphi models |
| `runs/runs.rst` | the run table and a record of each run that decided something |
