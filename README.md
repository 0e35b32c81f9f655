# Fafnir-ILKRX

Fafnir-ILKRX (`ilkrx`) is the Interlaken receive skid and elastic buffer of the
traffic manager. It takes the PCS's deskewed 16-lane bundle as 512-bit beats at
769.6 MHz (mode A) or 373.1 MHz (mode B), moves it into the 1.475 GHz core clock
through a 64-beat elastic buffer, checks and decodes the burst control words, cuts the
data into 32-byte cells kept in per-channel linked lists in four 256-cell banks,
returns per-channel XON and XOFF on the in-band calendar, and hands the packets to
the queue manager on a 512-bit valid/ready port. It is hardened flat on ASAP7 with
17 SRAMs and signed off in three modes (func_a, func_b, shift) on one layout.

![Routed layout](doc/images/ilkrx_routed.png)

The picture is the routed design of run route-16e (west: the elastic buffer's two
columns; middle: the core logic column; east: the 2 x 2 bank array with the link
memories in its channel). `doc/images/ilkrx_placed.png` shows the same floorplan
before routing. Both are written by `make picture`.

## Status

The design is **signed off**: the whole sign-off run on the routed layout of run
route-16e ends with `SIGNOFF PASS` in all three modes (excerpts in *Whole sign-off*,
`runs/signoff.rst`). The RTL is frozen at commit b548b95 (see *RTL freeze* in
`doc/plan.rst`). Three items of the project's own stay open in `signoff/pending`; they
are not sign-off items and are listed below the table.

Figures come from these runs:

* signoff-16e: the whole sign-off run (`signoff run signoff/ilkrx.toml --record -j 8`)
  at commit dba0125 on the layout of route-16e, built from that commit by
  `make final THREADS=8`.
* route-16e (commit 720f28f, reproduced exactly on a clean clone and at commit dba0125):
  the flow's timing, the hand-off views, the own checks and the equivalence check. CI
  runs this flow.
* route-16d (commit 7822370): the first whole run, which had no verdict (see
  *Whole sign-off*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL (sign-off `bench`) | all pass | 11 of 11 | signoff-16e |
| Mode A throughput | >= 1,000 cells per 1,000 core cycles | 1,011 | signoff-16e, bench run workload |
| 72-byte packets after a stall, 16 channels | drain the backlog | 1,380 cells per 1,000 cycles against 1,253 offered | signoff-16e, bench run backpressure |
| Coverage, lines / branches | 90% / 90% | 99.8% (2,047 of 2,051) / 99.9% (723 of 724), 8 exclusions with reasons | signoff-16e |
| Mutants caught, all modules / control logic | 85% / 70% | 86.7% (26 of 30) / 80% (16 of 20); the eight survivors are listed in *Whole sign-off* | signoff-16e |
| Core clock, placed WNS (slow corner) | >= -34 ps | 0.0 ps (setup repaired at placement) | route-16e |
| Setup WNS, extracted, func_a and func_b / shift (slow) | >= 0 | +21.0 ps / +203.9 ps | route-16e |
| Hold WNS, extracted, func_a and func_b / shift (fast) | >= 0 | +16.1 ps / +13.5 ps | route-16e |
| Core tree insertion / skew (slow) | <= 380 ps / <= 60 ps | 376.1 ps / 46.6 ps | route-16e, `make views` |
| rx tree insertion through the mux / skew (slow) | <= 450 ps / <= 60 ps | 393.4 ps / 54.5 ps (mode A), 392.0 / 54.4 (mode B) | route-16e, `make views` |
| APB tree skew | <= 60 ps | 2.0 ps | route-16e, `make views` |
| Gray pointer bus skew | <= 600 ps | 35.1 ps at most | route-16e, `make views` |
| Cells after synthesis | about 80,000 | 98,177 at `NUM_CHAN` = 16 | route-16e |
| SLVT share of logic cells | <= 28% | 10.9% | route-16e, `make views` |
| Utilization (cells, taps, macros over the core) | 62% at the floorplan | 67.2% routed | route-16e, `make views` |
| Die | 1.2:1 | 243.97 x 203.31 um | route-16e |
| Scan chains | 16, by domain, balanced within one flop | 16 (rx 600, APB 76, core 14 of 1,303 to 1,304); shift simulation passes on the routed netlist | route-16e |
| Global route overflow / router violations | 0 / 0 | 2 gcell edges / 0 (route-16d: 0 / 0) | route-16e |
| Rate switch, rx clock pulses at the mux output | >= 650 ps, no beat lost | 650 ps, 96 of 96 packets, RTL and routed netlist | route-16e, `make rate-switch-pulse` |
| Control outputs after each reset | never unknown | none unknown, RTL and routed netlist | route-16e, `make xcheck` |
| Routed netlist equal to the RTL | proved | proved in 49 s | route-16e |
| Sign-off slack, func_a and func_b: setup slow / hold fast | >= 0 | +29.3 ps / +14.6 ps | signoff-16e |
| Sign-off slack, shift: setup slow / hold fast | >= 0 | +200.3 ps / +4.3 ps | signoff-16e |
| Static IR drop (VDD, over the M6 block pins) | <= 3% | 0.98% | signoff-16e |
| LVS (metal and vias traced to cell pins), DRC (on the 105 of 525 windows that the check draws), routing, grid | pass | pass | signoff-16e |
| Gate-level bench runs, synthesized and routed netlists | all pass | 22 of 22 | signoff-16e |
| Port register skew, core / rx (mode A) at SS | within the clocks check's bounds (33.9 / 65.0 ps) | 13.4 / 48.1 ps | signoff-16e |
| Power, bench workload, typical corner | reported | 199.9 mW (macros 135.4 mW) | signoff-16e |
| Whole sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | signoff-16e |

Open items of the project's own, each listed in `signoff/pending`: one channel alone
with a backlog drains at only 185 cells per 1,000 core cycles, and global routing of
route-16e ends with 2 gcell edges over capacity, which the detailed router resolves
with no violation.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ilkrx` |
| `tb/`, `model/` | the top-level testbench, the own check benches, SRAM models, the reference model and the protocol models |
| `tests/` | unit benches (`tests/unit/`), test inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and the floorplan, grid, scan, clock tree, routing and report scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, slack, hand-off views, scan chains) and the layout picture |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | the specification (`plan.rst`) and its chapters |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Verilator, Python 3, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lint at 16, 64 and 96 channels; the bench, its coverage and its mutants by `signoff --only lock,design,bench,coverage,mutants`; the flow from synthesis to GDS; the placed and routed slack checks, which fail on any miss that `signoff/pending` does not list (the router stage itself stops on any router violation); the early sign-off on the placed DEF; the equivalence check of the routed netlist; the floorplan and scan check; the hand-off views; the scan shift, reset and rate-switch simulations on the RTL and the routed netlist. Every check of the project's own is also run on a bad input, on which it must fail |
| `make final` | the flow from synthesis to the routed, filled GDS in `build/ilkrx/` (`make place`, `make cts`, `make route` stop earlier) |
| `make views` | clock insertion and skew per mode and corner, SLVT share and utilization, and Gray bus skew of the routed database (`scripts/views.mk`) |
| `make scan-shift`, `make xcheck`, `make rate-switch-pulse` | the own simulation checks (`tools/checks.mk`); `NETLIST=` names a netlist |
| `make sim` | the bench runs in the simulator of `tools/sim.mk` |
| `make unit` | the unit benches |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the routed layout, the own checks, then the whole sign-off run (outside CI; over two hours on this machine) |
| `make picture` | the layout pictures |

`build/` is not committed. Stages are redone only when the content of their inputs
changes.

## Equivalence check

`make equiv` proves that the flow's last netlist does what the RTL does. The netlist
is written from the routed database (`build/ilkrx/final/ilkrx.odb`), else from the
placed one, else taken from synthesis. A pass means that every run of the
netlist, from any power-up state, is matched by a run of the RTL at every output port
and at the pins of the 17 SRAM macros, with all five clocks running freely.
Registers are matched by behaviour, not by name, so the scan flops, buffers and
resized cells of placement are covered. The check uses the stages that synthesis
writes as hints. `make equiv-bad` runs the same check on a copy in which the driver
of `apb_pslverr` is inverted and passes only when the check reports a difference.

| Left out | Reason |
|---|---|
| Scan shift and test mode | `scan_en` and `scan_mode` are held low; the scan shift simulation covers the chains |
| `scan_out` | tied low in the RTL, it carries the chains in the netlist, gated by `scan_mode` |
| Glitches on clocks and resets, clock-domain crossings | with several clocks the checker's pulse rules are off; sign-off checks the crossings |
| SRAM contents | the macros are compared at their pins |
| x values of the RTL | where the RTL reads an array past its end it gives x, and any netlist value is accepted there |
| Tap, fill and decap cells | they have no logic and are left out of the netlist |
