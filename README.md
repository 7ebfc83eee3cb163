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

<img src="runs/closure3_final_final.png" alt="rtx_final rebuilt at 76af83a, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**Both levels were rebuilt from an empty build folder at 76af83a, whose ECO stage adds clock moves for setup (runs/closure3.rst). `rtx_final` is signed off: `SIGNOFF PASS`, 28 checks passed, the lock check reading N/A in that clone outside the project's folder (runs/signoff_final.rst). `rtx_base` is not: `SIGNOFF OPEN`, 27 checks passed (lock N/A in that clone), with setup at -0.138 ns on the ACK path (12 of 15,844 endpoints, TNS -0.495 ns) as its only open item (runs/signoff_base.rst).** The open item is a row of `signoff/pending` with its best figure, its cause and the attempts that missed. Release 1.1 (tag `v1.1`, 529619a) holds the earlier layouts (final signed off, base at -0.617 ns); release 1.0 (tag `v1.0`, 4cad75c) had neither level signed off (runs/release.rst). No release run was made of the rebuilt layouts, and no release is tagged for them.

The final fits the base's outline at 54.4% with every pin identical (`make check-pins`: 336 pins, 0 differences).
A clean clone of 76af83a ran the test command `make ci` through `.ci/run`
with an empty HOME at the default 8 threads, beside the two levels' global
and detailed routes: 11 steps passed, 0 failed, in about 22 minutes. The
commits after it change only records, `signoff/pending` and documents.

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

Figures come from the full sign-off runs of the rebuild of both levels from
an empty build folder at 76af83a (runs/signoff_base.rst,
runs/signoff_final.rst; ECO rounds in runs/closure3.rst), unless the row names
another run. "Stage" figures are the ECO stage's own extraction.

| target | specification | `rtx_base` | `rtx_final` | run | commit |
|---|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | -0.138 ns, 12 of 15,844 endpoints, TNS -0.495 ns (open) | +0.004 ns | runs/signoff_base.rst, runs/signoff_final.rst | 76af83a |
| core clock after the ECO stage (stage's own extraction) | no negative slack | -0.138 ns (TNS -0.495 ns) after six rounds, from -2.530 ns | +0.004 ns after two rounds, from -2.415 ns | runs/closure3.rst | 76af83a |
| hold, fast corner | no negative slack | +0.051 ns | +0.052 ns | sign-off runs | 76af83a |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at all corners | met in both modes at all corners | sign-off runs | 76af83a |
| slew and capacitance, slow | within Liberty limits | met | met | sign-off runs | 76af83a |
| register clock pin slew, typical | 150 ps | 76.5 ps | 59.3 ps | sign-off runs | 76af83a |
| port register skew, slow | 0.5 ns of the mean arrival (sign-off's clocks check) | 0.362 ns | 0.350 ns | sign-off runs | 76af83a |
| antennas | clean | 0 nets; stricter deck: one net at 214.3, within 220 | 0 nets; stricter deck: three nets at 200.4 to 205.7, within 220 | sign-off runs, runs/closure3.rst | 76af83a |
| LVS, DRC, routing rules | clean | clean | clean | sign-off runs | 76af83a |
| static IR drop, workload power | 3% per rail | 0.201% at 74.94 mW | 0.230% at 78.12 mW | sign-off runs | 76af83a |
| utilization, routed (project's check) | 51% at RTL freeze, final at most 55% | 52.7% | 54.4% | make checks | 76af83a |
| outline and pins | final identical to base | 1034.4 x 4137.6 um, 336 pins | identical: 336 pins, 0 differences; one pin moved by a track fails | make check-pins | 76af83a |
| logic cells (sign-off's count of the synthesised netlist) | about 29,000 (base), about 31,300 (final) | 36,991 | 40,490 | sign-off runs, *Fragment sender specification*, Pacer design | 76af83a |
| throughput | 100% | 100% | 100% | sign-off runs | 76af83a |
| NAK to first replayed word | at most 6 cycles | 5 cycles | 5 cycles | sign-off runs | 76af83a |
| mutants, default draw | 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off runs | 76af83a |
| mutants, seed 2 | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | runs/mutants.rst | 482e9a0 |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.8% branches | sign-off runs | 76af83a |
| base from the shared sources | same logic as before pacing | equivalent to eaa46cd (26,759 cells proven) | n/a | make base-equivalence | aaab628 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed (lock N/A in the clone); open slack | SIGNOFF PASS: 28 passed (lock N/A in the clone) | runs/signoff_base.rst, runs/signoff_final.rst | 76af83a |
| release bars | signoff run --release | not run for these layouts; 1.1: SIGNOFF FAIL, slack only | not run for these layouts; 1.1: SIGNOFF PASS | runs/release.rst | da2d889 |

## Known weaknesses

* Setup of the base misses on the ACK path (-0.138 ns, 12 endpoints, TNS
  -0.495 ns): about 30 stages from the ACK registers to each QP's next PSN,
  crossing the QP state four times on nets that route about 3.5 times their
  pins' half perimeter through the crowded south logic (runs/closure3.rst).
  The ECO stage's clock moves (ACK registers earlier, QP state clock nets
  later) took the rebuilt base from -0.617 ns at the earlier stage to
  -0.138 ns; from round 3 on they found no net where one more buffer fits the
  hold room into its registers or the setup room out of them. Routability-
  driven placement, buffering at the global route stage and a keep on the
  next-PSN candidates gave nothing or too little. A register stage on the ACK
  path would spend the cycle of NAK latency that the pipeline keeps in hand
  (*RoCEv2 fragment sender: architecture*, Units and pipeline), so it is not
  a candidate.
* The ECO stage's clock moves have known faults (runs/closure3.rst): the
  leaf step counts the paths between registers of the same clock net among
  those they launch to others (the two name forms differ), which only narrows
  its room; in round 0, on timing before any sizing, it stacked up to ten
  buffers (1.7 ns) on one net, and the scan inputs of those registers missed
  hold by 0.33 ns at slow until round 1's hold repair; round 0 takes 33 to 41
  minutes. The sizing's pin swaps read better in the session than in the next
  extraction (+0.032 ns against -0.34 ns on one path).
* The final's margins are thin: setup +0.004 ns and hold +0.052 ns at fast.
* The ECO stage buffers only with `insert_buffer` at a driver, a gate or a
  clock gate, which routed clean in every round. Rounds with `repair_design`
  stood at 93 to 155 Metal4 shorts in the router, and the resizer's own
  buffering stopped on RSZ-0074, so neither is used. The cause of the shorts
  was narrowed down but not found.
* The global route stage repairs on FastRoute's routes, which overflow by
  5,444 (base) and 5,629 (final) over the south logic, while the route stage
  routes with CUGR around that congestion. Its hold repair reads -0.56 ns on
  the base where the tree stage read +0.12 ns and the routed block +0.034 ns,
  so it adds hold buffers that the routed block does not need. Routed clock
  arrivals of the base's register tree spread with a standard deviation of
  0.363 ns against 0.119 ns estimated after the tree, early in the south and
  late in the north (runs/closure2.rst).
* `make handoff` built the views of both rebuilt levels in the clone (not
  committed). Each timing model session loads one corner and reads the
  flow's own extraction: base setup -0.12 ns at slow and hold +0.03 ns at
  fast, final +0.00 ns and +0.05 ns. The sign-off runs read the base's hold
  at +0.051 ns and the final's at +0.052 ns; the difference between the two
  extractions was not examined. On the earlier layouts the final's fast
  session had read -0.00 ns on an internal path into `u_csr.s_axi_rdata[5]`
  (runs/closure2.rst).
* A round of the ECO stage that touches more than 3,000 nets routes the whole
  block again inside its guides (the final's earlier round 0, 4,380 nets), so
  the limit decides between two routes whose slack can differ. No round of
  the rebuild reached it (the largest touched 1,124 nets).
* The pacing bench cannot see the core cycle in which a pacing write lands,
  so it accepts every landing between the write's handshake and its response
  (*Fragment sender specification*, Rules seen at the ports).
* Two mutants of the seed-2 draw survive on both levels (the flush
  acknowledge's first stage without reset, `run_ing` stuck at 1), with
  reasoning in runs/mutants.rst, as do the three survivors of the default
  draw. A core reset shorter than 12.5 ns in `scan_mode` during a flush may
  leave the flush waiting for good; no run has tried it.
* No run shows a torn capture at an asynchronous reset assertion (review
  case 15); the design review says what would show it.
* `make signoff` did not run as one command. A clone of 76af83a with an
  empty build folder rebuilt both levels side by side: `make signoff-level
  LEVEL=rtx_base`, and for the final the flow to GDS, its checks and its
  sign-off run by their own commands and then `make check-pins
  check-pins-fault`, since the final's pin comparison waits for the base's
  layout. Synthesis and both routes repeated the earlier runs byte for byte.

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
| `make -f flow/flow.mk gds LEVEL=rtx_base` | the same, then clock tree, global and detailed routing, the ECO stage and the GDS (in the rebuild at 76af83a, 8 threads each with both levels side by side: 141 minutes of stages for the base, 103 of them in the ECO stage, and 85 for the final, 46 in the ECO stage) |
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
