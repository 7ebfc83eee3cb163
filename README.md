# Pozzallo-RTX fragment sender

`rtx_sender` sends event fragments from the readout concentrator's fragment
aggregator to the event builder as RoCEv2 RDMA WRITE Only packets over one
5 Gb/s uplink. It serves six reliable-connection queue pairs with go-back-N
retransmission from a replay store of one 512x64 SRAM per QP, takes fragments
at 80 MHz through a 4 KB clock-crossing FIFO, and sends one 64-bit word per
120 MHz cycle with a 64-bit-parallel ICRC. It is hardened flat in IHP SG13G2
as the level `rtx_base`, in a 1:4 outline with the SRAM stack on the east edge.

<img src="runs/route_final.png" alt="rtx_base routed, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**Status: not signed off.** `rtx_base` is routed to GDS with DRC, LVS,
routing, antennas, equivalence, crossings, gate-level simulation and coverage
passing in the first full sign-off run. Setup at the slow corner, output hold,
port skew, clock slew and electrical limits are still missed; they are listed
in `signoff/pending`. RTL freeze is not declared and the outline is not yet
derived from the routed base. The routed figures come from RTL older than the
last two RTL fixes (an unaligned-address decode and simulation-only checks),
and a rebuild on the current RTL has not finished yet. The final drop
(`rtx_final`) is not started.

## Targets and results

| target | specification | result | run | commit |
|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | setup -0.743 ns (sign-off), -0.232 ns (flow); hold met | first full sign-off run, runs/route.rst | RTL b22e2a7, flow 9c0f735 |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at both corners | runs/route.rst | RTL b22e2a7, flow 9c0f735 |
| output hold on `pkt_*` | no negative slack | -0.086 ns at fast | first full sign-off run | RTL b22e2a7, flow 9c0f735 |
| port register skew | 0.5 ns | 0.884 ns on clk_core at slow | first full sign-off run | RTL b22e2a7, flow 9c0f735 |
| utilization, base | 51% at RTL freeze | 52.4% routed (0.934 mm2 of cells, 1.202 mm2 of macros) | first full sign-off run | RTL b22e2a7, flow 9c0f735 |
| size | about 29,000 cells | 36,327 logic cells at 6 QPs | sign-off size check | RTL b22e2a7, flow 9c0f735 |
| throughput | 100% | 100% | bench, `make bench` | c637029 |
| NAK to first replayed word | at most 6 cycles | 5 cycles | bench, `make bench` | c637029 |
| static IR drop | 3% per rail | 0.165% (69.4 mW) | power and drop checks after the full run | RTL b22e2a7, flow 9c0f735 |
| DRC, LVS, antennas | clean | clean | first full sign-off run | RTL b22e2a7, flow 9c0f735 |
| coverage | 90% of lines and branches | 99.5% lines, 98.8% branches | first full sign-off run | RTL b22e2a7, flow 9c0f735 |
| mutants | 85% and 70% | 96.7% (29 of 30), 90% (18 of 20); three survivors in runs/mutants.rst | `signoff --only design,bench,mutants` | cdaf513 |

The first full sign-off run read a layout synthesized before the per-QP
register decode fix, so its RTL comparison fails; the figures above come from
that layout.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys, the ihp-sg13g2 PDK, Verilator
and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench and mutants through `signoff`, the flow to global placement with its checks, `signoff run --early` on the placed database, placement, and the floorplan and scan checks, which must also fail on their bad inputs |
| `make bench` | every bench run on the RTL through `signoff` |
| `make -f flow/flow.mk place` | synthesis, floorplan, grid and placement in `build/rtx_base/` |
| `make -f flow/flow.mk gds` | the same, then clock tree, routing and the GDS |
| `signoff run signoff/rtx_base.toml` | the full sign-off of the routed database (about half an hour) |
| `make model` | the Murphi models of the retransmit protocol (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder. Each flow stage reruns when the
content of its inputs changes. The sign-off command keeps one list of open
items, so failing bench runs are listed in `signoff/pending` too.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and its reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings, the floorplan, grid, placement, clock tree, routing and GDS stages, the pin list |
| `model/` | Murphi models of the retransmit protocol |
| `signoff/` | sign-off configuration and `signoff/pending`, the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks, the CI driver and the cell count |
