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

<img src="runs/closure4_final_final.png" alt="rtx_final signed off at 98f03d5, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**`rtx_final` is signed off at 98f03d5: `SIGNOFF PASS`, 29 checks passed, setup +0.061 ns and hold +0.050 ns at fast (runs/signoff_final.rst). Its layout comes from the ECO stage of 74c44ed, which that of 98f03d5 repeats byte for byte (runs/closure4.rst). `rtx_base` is not signed off: its last full sign-off run, the rebuild from an empty build folder at 76af83a, ended `SIGNOFF OPEN` with setup at -0.138 ns on the ACK path (12 of 15,844 endpoints, TNS -0.495 ns) as its only open item (runs/signoff_base.rst).** The ECO stage of 98f03d5 routes long nets of failing paths again in their pins' box and lets clock moves take hold room that the round's hold repair mends; on a copy of the base's last database of that rebuild two development rounds reached +0.079 ns with TNS 0 (runs/closure4.rst). Its run on the base from the routed database was stopped in round 1 (setup -0.462 ns after round 0, against -0.792 ns at 76af83a) because the router left shorts of one such net to the supply stripes over an SRAM and did not converge, so no sign-off run of the base was made at 98f03d5. The open item is a row of `signoff/pending` with its best figure, its cause and the attempts that missed. Release 1.1 (tag `v1.1`, 529619a) holds earlier layouts (final signed off, base at -0.617 ns); release 1.0 (tag `v1.0`, 4cad75c) had neither level signed off (runs/release.rst). No release run was made of the later layouts, and no release is tagged for them.

The final fits the base's outline at 54.5% with every pin identical (the pin comparison's script: 336 pins, 0 differences).
A clean clone of 98f03d5 ran the test command `make ci` through `.ci/run`
with an empty HOME at the default 8 threads, beside the base's ECO stage:
11 steps passed, 0 failed, in 20 minutes. The commits after it change only
records, `signoff/pending`, `runs/signoff.csv` and documents.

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

Figures of `rtx_base` come from the full sign-off run of its rebuild from an
empty build folder at 76af83a (runs/signoff_base.rst; ECO rounds in
runs/closure3.rst), and those of `rtx_final` from its full sign-off run at
74c44ed, whose layout the ECO stage of 98f03d5 repeats byte for byte
(runs/signoff_final.rst; ECO rounds in runs/closure4.rst), unless the row
names another run. "Stage" figures are the ECO stage's own extraction.

| target | specification | `rtx_base` | `rtx_final` | run | commit |
|---|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | -0.138 ns, 12 of 15,844 endpoints, TNS -0.495 ns (open) | +0.061 ns | runs/signoff_base.rst, runs/signoff_final.rst | 76af83a, 98f03d5 |
| core clock after the ECO stage (stage's own extraction) | no negative slack | -0.138 ns (TNS -0.495 ns) after six rounds, from -2.530 ns (76af83a); development rounds of 98f03d5's steps from there: +0.079 ns; run of 98f03d5: -0.462 ns after round 0, stopped in round 1 on router shorts | +0.061 ns after three rounds, from -2.415 ns | runs/closure3.rst, runs/closure4.rst | 76af83a, 98f03d5 |
| hold, fast corner | no negative slack | +0.051 ns | +0.050 ns | sign-off runs | 76af83a, 98f03d5 |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at all corners | met in both modes at all corners | sign-off runs | 76af83a, 98f03d5 |
| slew and capacitance, slow | within Liberty limits | met | met | sign-off runs | 76af83a, 98f03d5 |
| register clock pin slew, typical | 150 ps | 76.5 ps | 76.5 ps | sign-off runs | 76af83a, 98f03d5 |
| port register skew, slow | 0.5 ns of the mean arrival (sign-off's clocks check) | 0.362 ns | 0.376 ns | sign-off runs | 76af83a, 98f03d5 |
| antennas | clean | 0 nets; stricter deck: one net at 214.3, within 220 | 0 nets; stricter deck: three nets at 200.4 to 205.7, within 220 | sign-off runs, runs/closure3.rst, runs/closure4.rst | 76af83a, 98f03d5 |
| LVS, DRC, routing rules | clean | clean | clean | sign-off runs | 76af83a, 98f03d5 |
| static IR drop, workload power | 3% per rail | 0.201% at 74.94 mW | 0.230% at 78.42 mW | sign-off runs | 76af83a, 98f03d5 |
| utilization, routed (project's check) | 51% at RTL freeze, final at most 55% | 52.7% | 54.5% | make checks | 76af83a, 98f03d5 |
| outline and pins | final identical to base | 1034.4 x 4137.6 um, 336 pins | identical: 336 pins, 0 differences; one pin moved by a track fails | the script of make check-pins, against the base's layout of 76af83a | 98f03d5 |
| logic cells (sign-off's count of the synthesised netlist) | about 29,000 (base), about 31,300 (final) | 36,991 | 40,490 | sign-off runs, *Fragment sender specification*, Pacer design | 76af83a |
| throughput | 100% | 100% | 100% | sign-off runs | 76af83a, 98f03d5 |
| NAK to first replayed word | at most 6 cycles | 5 cycles | 5 cycles | sign-off runs | 76af83a, 98f03d5 |
| mutants, default draw | 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off runs | 76af83a, 98f03d5 |
| mutants, seed 2 | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | runs/mutants.rst | 482e9a0 |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.8% branches | sign-off runs | 76af83a, 98f03d5 |
| base from the shared sources | same logic as before pacing | equivalent to eaa46cd (26,759 cells proven) | n/a | make base-equivalence | aaab628 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed (lock N/A in the clone); open slack | SIGNOFF PASS: 29 passed | runs/signoff_base.rst, runs/signoff_final.rst | 76af83a, 98f03d5 |
| release bars | signoff run --release | not run for these layouts; 1.1: SIGNOFF FAIL, slack only | not run for these layouts; 1.1: SIGNOFF PASS | runs/release.rst | da2d889 |

## Known weaknesses

* Setup of the base misses on the ACK path (-0.138 ns, 12 endpoints, TNS
  -0.495 ns, sign-off run of the 76af83a rebuild): about 30 stages from the
  ACK registers to each QP's next PSN, crossing between the ACK registers and
  the QP state three times on nets that the global route sent round the full
  vertical layers over the south logic (`net24920`: 2,173 um of wire for
  633 um between its pins, 0.358 ns; runs/closure3.rst, runs/closure4.rst).
  The ECO stage of 98f03d5 routes such nets again in their pins' box and lets
  the clock moves use hold room that the hold repair mends; from the base's
  last database of that rebuild two development rounds reached +0.079 ns
  (TNS 0). Its run on the base from the routed database was stopped in
  round 1 (-0.462 ns after round 0): the router left 12 shorts of
  `access_bank[0]`, whose pins' box crosses the FIFO's upper SRAM, to the
  supply stripes over it at the end of round 0, and stood between 8 and 31
  violations through 60 iterations of round 1. So no layout of the base
  from 98f03d5 exists, and its sign-off figures are still those of 76af83a. A
  register stage on the ACK path would spend the cycle of NAK latency that
  the pipeline keeps in hand (*RoCEv2 fragment sender: architecture*, Units
  and pipeline), so it is not a candidate.
* Faults of the ECO stage at 98f03d5 (runs/closure4.rst): the long-net step
  gives a net the box around its pins even across an SRAM (the shorts above);
  the stage's check reads no router violations, so a round whose route ended
  with violations could read clean; the base's round 0 took about
  100 minutes, about 55 of them before its route, likely in the hold room
  step (not profiled); the
  700 um span limit on the step's nets rests on one stopped run whose held
  net was not read. In round 0, on timing before any sizing, the clock moves
  stack many buffers on some nets (1.7 ns on one net of the final at
  76af83a). The sizing's pin swaps read better in the session than in the
  next extraction (+0.032 ns against -0.34 ns on one path).
* The final's hold margin is thin: +0.050 ns at fast, on a scan input.
* The ECO stage buffers only with `insert_buffer` at a driver, a gate or a
  clock gate, which routed clean in every round (the shorts of the base's
  run at 98f03d5 come from a long net routed in its pins' box, above).
  Rounds with `repair_design`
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
* `make handoff` built the base's views of the 76af83a rebuild in the clone
  and the final's of its 74c44ed layout in the checkout (neither committed).
  Each timing model session loads one corner and reads the flow's own
  extraction: base setup -0.12 ns at slow and hold +0.03 ns at fast, final
  +0.07 ns and +0.05 ns. The sign-off runs read the base's hold at
  +0.051 ns and the final's at +0.050 ns; the difference between the two
  extractions was not examined. On the earlier layouts the final's fast
  session had read -0.00 ns on an internal path into `u_csr.s_axi_rdata[5]`
  (runs/closure2.rst).
* A round of the ECO stage that touches more than 3,000 nets routes the whole
  block again inside its guides (the final's earlier round 0, 4,380 nets), so
  the limit decides between two routes whose slack can differ. No round of
  the rebuild or of the later runs reached it (the largest touched 1,544
  nets).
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
  The final's sign-off run at 74c44ed reran only the ECO stage in the
  project's checkout, from the routed database of that rebuild, whose
  stages' input hashes matched; its pin comparison ran by hand against the
  base's layout of 76af83a.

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
| `make -f flow/flow.mk gds LEVEL=rtx_base` | the same, then clock tree, global and detailed routing, the ECO stage and the GDS (in the rebuild at 76af83a, 8 threads each with both levels side by side: 141 minutes of stages for the base, 103 of them in the ECO stage, and 85 for the final, 46 in the ECO stage; the final's ECO stage of 74c44ed took 71 minutes) |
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
