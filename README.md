# Pozzallo-RTX fragment sender

`rtx_sender` sends event fragments from the readout concentrator's fragment
aggregator to the event builder as RoCEv2 RDMA WRITE Only packets over one
5 Gb/s uplink. It serves six reliable-connection queue pairs with go-back-N
retransmission from a replay store of one 512x64 SRAM per QP, takes fragments
at 80 MHz through a 4 KB clock-crossing FIFO, and sends one 64-bit word per
120 MHz cycle with a 64-bit-parallel ICRC. It is hardened flat in IHP SG13G2
as the level `rtx_base`, in a 1:4 outline with the SRAM stack on the east edge.

<img src="runs/place_qp6.png" alt="rtx_base placed, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**Status: not signed off.** The RTL, bench, constraints and the flow through
placement are in. Routing, the full sign-off run and RTL freeze are open; see
the table and the open items below.

## Targets and results

| target | specification | result | run | commit |
|---|---|---|---|---|
| core clock, placed, slow corner, 5% OCV | 8.333 ns | WNS +0.011 ns (func), +29.4 ns (shift) | runs/place.rst | 1c99973 |
| ingress clock, placed | 12.5 ns | WNS +3.507 ns | runs/place.rst | 1c99973 |
| AXI clock, placed | 16.667 ns | WNS +3.775 ns | runs/place.rst | 1c99973 |
| routed setup and hold, every mode and corner | no negative slack | not run yet | | |
| utilization, base | 51% at RTL freeze | 49.9% placed, before the tree | runs/place.rst | 1c99973 |
| size | about 29,000 cells | 36,334 logic cells at 6 QPs | runs/synth_num_qp.rst | 67ead02 |
| throughput | 100% | not measured yet | | |
| NAK to first replayed word | at most 6 cycles | not measured yet | | |
| static IR drop | 3% per rail | not run yet | | |
| DRC, LVS | clean | not run yet | | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts with OpenROAD and Yosys, the ihp-sg13g2 PDK,
Verilator and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench and mutants through `signoff`, the flow to global placement with its checks, `signoff run --early` on the placed database, placement, and the floorplan and scan checks, which must also fail on their bad inputs |
| `make bench` | every bench run on the RTL through `signoff` |
| `make -f flow/flow.mk place` | synthesis, floorplan, grid and placement in `build/rtx_base/` |
| `make model` | the Murphi models of the retransmit protocol (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder. Each flow stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and its reference model; `tb/pending` lists failing runs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings, the floorplan, grid, placement and later stages, the pin list |
| `model/` | Murphi models of the retransmit protocol |
| `signoff/` | sign-off configuration; `signoff/pending` lists open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and helpers |
