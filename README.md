# Pozzallo-RTX fragment sender

`rtx_sender` sends event fragments from the readout concentrator's fragment
aggregator to the event builder as RoCEv2 RDMA WRITE Only packets over one
5 Gb/s uplink. It serves six reliable-connection queue pairs with go-back-N
retransmission from a replay store of one 512x64 SRAM per QP, takes fragments
at 80 MHz through a 4 KB clock-crossing FIFO, and sends one 64-bit word per
120 MHz cycle with a 64-bit-parallel ICRC. It is hardened flat in IHP SG13G2
in a 1:4 outline of 1034.4 x 4137.6 um with the SRAM stack on the east edge,
in two revisions with the same outline and pins: `rtx_base` for chip
integration and `rtx_final`, which adds per-QP transmit pacing, for tapeout.

<img src="runs/closure_base_final.png" alt="rtx_base routed, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**This commit is release 1.0 (tag `v1.0`). Its layouts and figures come from the flow of ddf5feb on the sources of 88b58ef. Neither level is signed off.** Both levels were rebuilt from the same sources and signed off as far as they go (runs/signoff_base.rst, runs/signoff_final.rst). `rtx_base` ends `SIGNOFF OPEN` with setup at -0.648 ns on the ACK path, two register clock pins at 221.7 ps and two slew pins over the limit; 26 checks pass, LVS, DRC, antennas and hold among them. `rtx_final` ends `SIGNOFF OPEN` with setup at -0.123 ns on two endpoints, 20 slew and 20 capacitance pins at hold delay cells, and 3 antenna nets; it fits the base's outline at 54.5% with every pin identical. Each open item is a row of `signoff/pending` with its best figure and cause.
A clean clone of afea151 ran the test command `make ci` with an empty HOME
at 4 threads: 11 steps passed, 0 failed, in about 24 minutes.

RTL freeze is declared at commit 0f10ec5. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Five changes followed (see *Fragment sender specification*, RTL
freeze): the grant order for a registered NAK, the connection-field clock gate
enables, the priority flag rule (two forms) and the registered credit limit.
The outline and the pin list are frozen with it (see *Fragment sender
specification*, Outline).

The final drop (`rtx_final`) adds transmit pacing (`rtl/rtx_pacer.sv`) under
the top parameter `PACING`, which `designs/rtx_final.json` sets through the
define `RTX_PACING`. Its specification was reviewed (doc/design_review.rst,
rows 17 to 23), and `make base-equivalence` proves the base built from the
shared sources equivalent to the RTL before pacing. Seven of the final's twelve
bench runs add a pacing phase (runs/pacing_bench.rst), and all twelve pass on
both levels.

## Targets and results

Figures of this release come from the rebuild of both levels from the sources
of 88b58ef with the flow of ddf5feb (runs/closure.rst), unless the row names
another run. "Stage" figures are the ECO stage's own extraction, not a
sign-off run.

| target | specification | `rtx_base` | `rtx_final` | run | commit |
|---|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | -0.648 ns, 278 of 15,844 endpoints, TNS -52.27 ns (open) | -0.123 ns, 2 of 16,394 endpoints, TNS -0.21 ns (open) | runs/closure.rst, sign-off runs | ddf5feb |
| core clock after the ECO stage (stage's own extraction) | no negative slack | -0.648 ns (TNS -52 ns), from -2.530 ns | -0.123 ns (TNS -0.21 ns), from -2.415 ns | runs/closure.rst | flow ddf5feb |
| hold, fast corner | no negative slack | +0.054 ns | +0.055 ns | sign-off runs | ddf5feb |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at all corners | met in both modes at all corners | sign-off runs | ddf5feb |
| slew and capacitance, slow | within Liberty limits | 2 slew pins at 2.537 ns (limit 2.507), capacitance met (open) | 20 slew pins (worst 3.081 ns) and 20 capacitance pins (worst 476.9 fF) at slow (open) | sign-off runs | ddf5feb |
| register clock pin slew, typical | 150 ps | 221.7 ps on 2 of 7,607 pins (open) | 122.1 ps | sign-off runs | ddf5feb |
| antennas | clean | 0 nets; stricter deck: one net at 214.3, within 220 | 3 nets (open); stricter deck: two nets over 220 on Metal2 | sign-off runs | ddf5feb |
| LVS, DRC, routing rules | clean | clean | clean | sign-off runs | ddf5feb |
| static IR drop, workload power | 3% per rail | 0.201% (VDD), 0.157% (VSS) at 74.25 mW | 0.230% (VDD), 0.198% (VSS) at 77.69 mW | sign-off runs | ddf5feb |
| utilization, routed (project's check) | 51% at RTL freeze, final at most 55% | 52.6% | 54.5% | make checks | ddf5feb |
| outline and pins | final identical to base | 1034.4 x 4137.6 um, 336 pins | identical: 336 pins, 0 differences; one pin moved by a track fails | make check-pins | ddf5feb |
| logic cells (synthesis) | about 29,000 (base), about 31,300 (final) | 36,713 | 40,260 | runs/closure.rst, *Fragment sender specification*, Pacer design | 88b58ef |
| throughput | 100% | 100% | 100% | runs/pacing_bench.rst | 6da5c10 |
| NAK to first replayed word | at most 6 cycles | 5 cycles | 5 cycles | runs/pacing_bench.rst | 6da5c10 |
| mutants, default draw | 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | runs/mutants.rst | 482e9a0 |
| mutants, seed 2 | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | runs/mutants.rst | 482e9a0 |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.8% branches | sign-off runs | ddf5feb |
| base from the shared sources | same logic as before pacing | equivalent to eaa46cd (26,759 cells proven) | n/a | make base-equivalence | aaab628 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open slack, clocks, electrical | SIGNOFF OPEN: 26 passed; open antenna, slack, electrical | runs/signoff_base.rst, runs/signoff_final.rst | ddf5feb |
| release bars | signoff run --release | SIGNOFF FAIL: 27 passed; failed slack, clocks, electrical | SIGNOFF FAIL: 27 passed; failed antenna, slack, electrical | runs/release.rst | ddf5feb |

## Known weaknesses

* Setup of the base misses on the ACK path (stage figure -0.648 ns, TNS
  -52 ns): about 30 stages from the ACK registers at the south pins to each
  QP's next PSN, on nets of 0.28 to 0.51 pF, with the capture clock 0.27 ns
  ahead of the launch (runs/closure.rst). The ECO stage sizes only, so it has
  nothing left to take there. A register stage on that path or a placement of
  the ACK logic beside the QP state are the candidates, and neither was tried.
* The ECO stage has no buffering that routes clean. Rounds with
  `repair_design` stood at 93 to 155 Metal4 shorts in the router, and the
  resizer's own buffering stopped on RSZ-0074. Which edit made the shorts was
  narrowed down by trials (diodes alone and delay cell swaps alone route
  clean) but not pinned down. The final's 20 slew and 20 capacitance pins
  wait on it.
* The global route stage repairs on FastRoute's routes, which overflow by
  5,444 (base) and 5,629 (final) over the south logic, while the route stage
  routes with CUGR around that congestion. Setup read -0.83 and -0.54 ns
  there and -2.53 and -2.42 ns once routed. Register clock arrivals of the
  base spread from 2.06 to 3.03 ns at slow, and the clock tree stage added
  1,372 hold buffers, which hold repair puts at the driver of long nets.
* The pacing bench cannot see the core cycle in which a pacing write lands,
  so it accepts every landing between the write's handshake and its response
  (*Fragment sender specification*, Rules seen at the ports).
* Two mutants of the seed-2 draw survive on both levels (the flush
  acknowledge's first stage without reset, `run_ing` stuck at 1), with
  reasoning in runs/mutants.rst, as do the three survivors of the default
  draw. A core reset shorter than 12.5 ns in `scan_mode` during a flush may
  leave the flush waiting for good; no run has tried it.
* A grant taken from the registered NAK does not move the round-robin
  pointer. The specification does not say whether it should.
* No run shows a torn capture at an asynchronous reset assertion (review
  case 15); the design review says what would show it.
* The kit's stricter antenna deck (run by hand, runs/closure.rst) finds one
  net of the base at 214.3, within the 220 allowed, and two nets of the final
  over it on Metal2 (353.3 and 221.1).
* Hold delay cells of the final drive long nets past their capacitance limit;
  the ECO stage swaps delay cells only on setup paths.
* `make signoff` was not run end to end from an empty build folder for this
  release. Its layouts come from `make` runs of the committed flow, whose
  stages rerun on any change of their inputs' content, and from sign-off runs
  started by `make signoff-level`; the ECO stage changed three times while
  they ran, and each change reran the stage from its routed database.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys, the ihp-sg13g2 PDK, Verilator,
Icarus Verilog and KLayout. `make model` also needs the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench, mutants and coverage through `signoff`, the flow to global placement with its checks, `signoff run --early` on the placed database, placement, the floorplan and scan checks, and the scan flush and reset checks on the placed netlist, each of which must also fail on its bad inputs |
| `make bench` | every bench run on the RTL through `signoff` |
| `make -f flow/flow.mk place LEVEL=rtx_base` | synthesis, floorplan, grid and placement in `build/<level>/` (`LEVEL=rtx_final` for the final) |
| `make -f flow/flow.mk gds LEVEL=rtx_base` | the same, then clock tree, global and detailed routing, the ECO stage and the GDS (about 75 minutes on 8 threads, longer when the ECO rounds route much again) |
| `make handoff LEVEL=rtx_base` | GDS, netlists, abstract LEF, a Liberty timing model per corner (each in a session of its own, without the SDC's driving cell), SPEF per corner and the SDC of each mode in `build/<level>/handoff/` |
| `make checks LEVEL=rtx_base` | the project's own checks on the routed netlist and layout: scan flush, reset with four-state values, outline, utilization (46% to 55%), pins and chains; `make check-pins` compares the final's routed pins and outline with the base's |
| `make signoff` | both levels, base first: the flow to GDS, the project's checks and their bad-input cases (and the pin comparison for the final), then `signoff run signoff/<level>.toml --record` (about 35 minutes a level); `make signoff-level LEVEL=...` does one level, `make release` runs each level with `--release` |
| `make model` | the Murphi models of the retransmit protocol (outside CI) |
| `make lint` | Verilator lint of the RTL (`DESIGN=designs/rtx_final.json` for the final) |
| `make base-equivalence` | formal equivalence of `rtx_base` from the current sources with commit 6442aa8, the last before pacing, and its broken copy that must fail (about 20 minutes) |

Only `SIGNOFF PASS` from `signoff run` signs the block off. The project's own
checks cover what that command does not judge (*Fragment sender
specification*, Project checks); they do not repeat its checks. The block is
flat, so there is no separate flat-timing check, and the SDC sets no slew
limit, so there is no clock slew script.

`build/` may be a link to a cache folder. Each flow stage reruns when the
content of its inputs changes. The sign-off command keeps one list of open
items, so failing bench runs are listed in `signoff/pending` too.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and its reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings, the floorplan, grid, placement, clock tree, routing, GDS and hand-off stages, the pin list |
| `model/` | Murphi models of the retransmit protocol |
| `designs/` | the design file of `rtx_final`, which adds the pacer and its define to the base's |
| `signoff/` | sign-off configuration and `signoff/pending`, the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks, the CI driver, the cell count and the equivalence of the base with its sources before pacing |
| `tests/` | gate-level testbenches of the scan and reset checks and the bad inputs of the checks |
