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

<img src="runs/closure5_final_final.png" alt="rtx_final laid out at 634da95, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**Both levels carry the RTL repairs of c3b258e (readies cleared by a core reset on an edge of their own clock, timer expiry at or past `TIMEOUT`) and were laid out again from an empty build folder (runs/closure5.rst). `rtx_base` is signed off: `SIGNOFF PASS`, 29 checks passed, setup +0.055 ns and hold +0.054 ns at fast, its first layout that meets setup (runs/signoff_base.rst, layout of 180b455, which the ECO stage of 634da95 repeats byte for byte). `rtx_final` is signed off: `SIGNOFF PASS`, 29 checks passed, setup +0.079 ns and hold +0.034 ns at fast (runs/signoff_final.rst, layout of 634da95). Both were built again from an empty build folder at 3980679, whose bench counts whole fragments behind the head at an ingress reset (runs/mutants.rst), and signed off again there with the same layouts and figures.** Release 1.2 (tag `v1.2`) holds these layouts: `signoff run --release` passed on both levels, 30 checks each (runs/release.rst). Release 1.1 (tag `v1.1`, 529619a) holds earlier layouts (final signed off, base at -0.617 ns); release 1.0 (tag `v1.0`, 4cad75c) had neither level signed off (runs/release.rst).

The final fits the base's outline at 53.8% with every pin identical (make check-pins: 336 pins, 0 differences; the moved-pin case fails).
A clean clone of dc9be9e ran the test command `make ci` through `.ci/run`
with an empty HOME at the default 8 threads, with nothing else running: 11
steps passed, 0 failed, in 23 minutes. The commit after it changes only the
README.

RTL freeze is declared at commit 0f10ec5. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Seven changes followed (see *Fragment sender specification*, RTL
freeze): the grant order for a registered NAK, the connection-field clock gate
enables, the priority flag rule (two forms), the registered credit limit, the
core reset of the AXI readies and `frag_ready` on an edge of their own clock,
and the timer expiry at or past `TIMEOUT`. The outline and the pin list are
frozen with it (see *Fragment sender specification*, Outline).

The final drop (`rtx_final`) adds transmit pacing (`rtl/rtx_pacer.sv`) under
the top parameter `PACING`, which `designs/rtx_final.json` sets through the
define `RTX_PACING`. Its specification was reviewed (doc/design_review.rst,
rows 17 to 23), and `make base-equivalence` proves the base built from the
shared sources equivalent to the RTL before pacing with the repairs made
since. Seven of the final's twelve bench runs add a pacing phase
(runs/pacing_bench.rst), two runs check the repairs (runs/repair_bench.rst),
and all twelve pass on both levels.

## Targets and results

Figures of `rtx_base` come from its full sign-off run on the layout of
180b455, which 634da95 repeats byte for byte (runs/signoff_base.rst), and those of `rtx_final` from its full
sign-off run on the layout of 634da95 (runs/signoff_final.rst), both laid out
from an empty build folder on the RTL of c3b258e (runs/closure5.rst), unless
the row names another run. "Stage" figures are the ECO stage's own
extraction.

| target | specification | `rtx_base` | `rtx_final` | run | commit |
|---|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | +0.055 ns | +0.079 ns | sign-off runs | 180b455, 634da95 |
| core clock after the ECO stage (stage's own extraction) | no negative slack | +0.055 ns after two rounds, from -0.749 ns | +0.079 ns after two rounds, from -0.355 ns | runs/closure5.rst | 180b455, 634da95 |
| hold, fast corner | no negative slack | +0.054 ns | +0.034 ns | sign-off runs | 180b455, 634da95 |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at all corners | met in both modes at all corners | sign-off runs | 180b455, 634da95 |
| slew, capacitance and fanout, slow | within Liberty limits | met | met | sign-off runs | 180b455, 634da95 |
| register clock pin slew, typical | 150 ps | 63.7 ps | 87.7 ps | sign-off runs | 180b455, 634da95 |
| port register skew, slow | 0.5 ns of the mean arrival (sign-off's clocks check) | 0.438 ns | 0.423 ns | sign-off runs | 180b455, 634da95 |
| antennas | clean | 0 nets; stricter deck: two places at 200.5 and 202.0, within 220 | 0 nets; stricter deck: three places at 200.0 to 201.9, within 220, and one at 220.5 inside the FIFO's lower SRAM, over 220 (listed below) | sign-off runs, runs/closure5.rst | 180b455, 634da95 |
| LVS, DRC, routing rules | clean | clean | clean | sign-off runs | 180b455, 634da95 |
| static IR drop, workload power | 3% per rail | 0.172% at 73.06 mW | 0.236% at 77.67 mW | sign-off runs | 180b455, 634da95 |
| utilization, routed (project's check) | 51% at RTL freeze, final at most 55% | 52.5% | 53.8% | make checks | 180b455, 634da95 |
| outline and pins | final identical to base | 1034.4 x 4137.6 um, 336 pins | identical: 336 pins, 0 differences; one pin moved by a track fails | make check-pins, check-pins-fault | 634da95 |
| logic cells (sign-off's count of the synthesised netlist) | about 29,000 (base), about 31,300 (final) | 36,989 | 41,027 | sign-off runs, *Fragment sender specification*, Pacer design | c3b258e |
| throughput | 100% | 100% | 100% | sign-off runs | 3980679 |
| NAK to first replayed word | at most 6 cycles | 5 cycles | 5 cycles | sign-off runs | 3980679 |
| mutants, default draw | 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off runs | 3980679 |
| mutants, seed 2 | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | runs/mutants.rst | 482e9a0 |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.8% branches | sign-off runs | 3980679 |
| base from the shared sources | same logic as before pacing, with the repairs | equivalent to eaa46cd with the repairs of c3b258e (26,765 proven) | n/a | make base-equivalence | 407032f |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 29 passed | runs/signoff_base.rst, runs/signoff_final.rst | 180b455, 634da95; again on the same layouts at 3980679 |
| release bars | signoff run --release | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed | runs/release.rst | 5be0dd8 |

## Known weaknesses

* Faults of the ECO stage (runs/closure4.rst, runs/closure5.rst): the 700 um
  span limit on the long-net step rests on one stopped run whose held net was
  not read; in round 0, on timing before any sizing, the clock moves stack
  many buffers on some nets (1.7 ns on one net of the final at 76af83a); the
  sizing's pin swaps read better in the session than in the next extraction
  (+0.032 ns against -0.34 ns on one path). The step that gives a far clock
  pin a buffer of its own counts 250 um from the driver of the net that the
  pin moves to, so in the base it also buffered five registers of QP 0's
  small state tree, which the run of d606f04 had met the slew target without.
* The hold margins are thin: +0.054 ns (base) and +0.034 ns (final) at fast.
* The kit's stricter antenna deck (`signoff help closing`) finds one place in
  the final at a ratio of 220.5, over the 220 that may stand: a pair of gates
  inside the FIFO's lower SRAM, whose ratio counts the block's routing to one
  of that macro's input pins. The pin was not traced and nothing was mended
  (runs/closure5.rst). Sign-off's antenna check passes.
* The final's flow to the routed database ran at 4 threads and its ECO stage
  at 8 (runs/closure5.rst). `make signoff` runs every stage at the flow's
  default of 8 threads, and the detailed router's result depends on its thread
  count, so a rebuild of the final by that command need not repeat this
  layout.
* The ECO stage buffers only with `insert_buffer` at a driver, a gate, a clock
  gate or a far clock pin, which routed clean in every round. Rounds with
  `repair_design` stood at 93 to 155 Metal4 shorts in the router, and the
  resizer's own buffering stopped on RSZ-0074, so neither is used. The cause
  of the shorts was narrowed down but not found.
* The global route stage repairs on FastRoute's routes, which overflow by
  4,765 (base) and 5,702 (final) over the south logic in the runs of
  runs/closure5.rst, while the route stage routes with CUGR around that
  congestion. On the earlier layouts its hold repair read -0.56 ns on the base
  where the tree stage read +0.12 ns and the routed block +0.034 ns, so it
  adds hold buffers that the routed block does not need; routed clock
  arrivals of the base's register tree spread with a standard deviation of
  0.363 ns against 0.119 ns estimated after the tree (runs/closure2.rst).
* `make handoff` built both levels' views of these layouts in the checkout
  (not committed). Each timing model session loads one corner and reads the
  flow's own extraction: base setup +0.06 ns at slow and hold +0.05 ns at
  fast, final +0.08 ns and +0.03 ns, against sign-off's +0.055/+0.054 ns and
  +0.079/+0.034 ns. The views themselves were not checked by a run at a top
  level.
* A round of the ECO stage that touches more than 3,000 nets routes the whole
  block again inside its guides, so the limit decides between two routes
  whose slack can differ. No round since the rebuild at 76af83a reached it
  (the largest, the final's round 0 in runs/closure5.rst, touched 609 nets).
* The pacing bench cannot see the core cycle in which a pacing write lands,
  so it accepts every landing between the write's handshake and its response
  (*Fragment sender specification*, Rules seen at the ports).
* Two mutants of the seed-2 draw survive on both levels (the flush
  acknowledge's first stage without reset, `run_ing` stuck at 1), with
  reasoning in runs/mutants.rst, as do the three survivors of the default
  draw.
* The bench's core reset phase allows the readies to fall at the third edge
  only. *Interface of the fragment sender*, Resets, also allows the fourth
  when the assertion lands in the synchronizer's setup window, which a
  zero-delay simulation does not have. The edge rule is judged only in the
  run `reset_core`, from that phase on. A read taken in the first edges of a
  core reset is answered with undefined data and a write then may be lost,
  so the phase judges only that each is answered and that a write is whole
  or absent (runs/repair_bench.rst).
* No run shows a torn capture at an asynchronous reset assertion (review
  case 15); the design review says what would show it.
* `make signoff` did not run as one command. The layouts come from an empty
  build folder: the flow to the routed database of each level by its own
  command, then the ECO stage, then `make signoff-level` of each level side
  by side (runs/closure5.rst; again so at 3980679, runs/signoff_base.rst and
  runs/signoff_final.rst).
* `FRAGMENTS_CUT` is judged against an exact range only in the first two
  rounds of `reset_ingress`. After its sweeps, each fragment that was still
  being written at a reset may be counted or not, so the end-of-run range is
  about 20 counts wide (9 to 30 in one run), and a fault that changes the
  count only after the first two rounds, by less than that width, need not
  show (runs/mutants.rst).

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
| `make -f flow/flow.mk gds LEVEL=rtx_base` | the same, then clock tree, global and detailed routing, the ECO stage and the GDS (in runs/closure5.rst, from an empty build folder: 24 minutes to the routed database for the base at 8 threads and 33 for the final at 4, side by side; the ECO stage of 634da95 at 8 threads each, side by side: about 15 minutes for the base and 23 for the final) |
| `make handoff LEVEL=rtx_base` | GDS, netlists, abstract LEF, a Liberty timing model per corner (each in a session of its own, without the SDC's driving cell), SPEF per corner and the SDC of each mode in `build/<level>/handoff/` |
| `make checks LEVEL=rtx_base` | the project's own checks on the routed netlist and layout: scan flush, reset with four-state values, outline, utilization (46% to 55%), pins and chains; `make check-pins` compares the final's routed pins and outline with the base's |
| `make signoff` | both levels, base first: the flow to GDS, the project's checks and their bad-input cases (and the pin comparison for the final), then `signoff run signoff/<level>.toml --record` (about 35 minutes a level); `make signoff-level LEVEL=...` does one level, `make release` runs each level with `--release` |
| `make model` | the Murphi models of the retransmit protocol (outside CI) |
| `make lint` | Verilator lint of the RTL (`DESIGN=designs/rtx_final.json` for the final) |
| `make base-equivalence` | formal equivalence of `rtx_base` from the current sources with commit eaa46cd, the last RTL before the pacing merge, with `scripts/base_equivalence_repairs.patch` (the repairs of c3b258e) applied, and its broken copy that must fail (about 10 minutes) |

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
