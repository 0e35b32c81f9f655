# Fafnir-ILKRX

Fafnir-ILKRX (`ilkrx`) is the Interlaken receive skid and elastic buffer of the
traffic manager. It takes the PCS's deskewed 16-lane bundle as 512-bit beats at
769.6 MHz (mode A) or 373.1 MHz (mode B), moves it into the 1.475 GHz core clock
through a 64-beat elastic buffer, checks and decodes the burst control words, cuts the
data into 32-byte cells kept in per-channel linked lists in four 256-cell banks,
returns per-channel XON and XOFF on the in-band calendar, and hands the packets to
the queue manager on a 512-bit valid/ready port. It is hardened flat on ASAP7 with
17 SRAMs and signed off in three modes (func_a, func_b, shift) on one layout.

![Placed layout](doc/images/ilkrx_placed.png)

The picture is the placed design of run place-16c (west: the elastic buffer's two
columns; middle: the core logic column; east: the 2 x 2 bank array with the link
memories in its channel).

## Status

The design is **not signed off**. This is the trial netlist: the whole RTL at full
size (16 channels) with its testbench, the three-mode constraints and a placed
design on the real floorplan. Clock trees, routing and the whole sign-off run are
not done yet. Every open item stands in `signoff/pending`. The figures below come
from run place-16c at commit 3c3eb64 (the CI target on a clean clone) unless the
table says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL (sign-off `bench`) | all pass | 11 of 11 | place-16c |
| Mode A throughput | >= 1,000 cells per 1,000 core cycles | 1,011 | bench run workload |
| 72-byte packets after a stall, 16 channels | drain the backlog | 1,333 cells per 1,000 cycles against 1,253 offered | bench run backpressure |
| Mutants caught, all modules / control logic | 85% / 70% | 73.3% (22 of 30) / passed | mutant run on 8f25678 |
| Core clock, placed WNS (slow corner) | >= -34 ps at placement, 0 at sign-off | -165.1 ps (305 endpoints) | place-16c |
| rx, APB and scan clocks, placed WNS | >= 0 | 0 ps | place-16c |
| Cells after synthesis | about 80,000 | 97,906 at `NUM_CHAN` = 16 | place-16c |
| SLVT share | <= 28% | 9.0% | place-16c |
| Utilization | 62% at the floorplan | 63.9% after placement | place-16c |
| Die | 1.2:1 | 243.97 x 203.31 um | place-16c |
| Scan chains | 16, by domain, balanced within one flop | 16 (rx 600, APB 76, core 14 of 1,245 to 1,246) | place-16c |
| Constraints and taps, three modes (early sign-off) | pass | pass | place-16c |
| Placed netlist equal to the RTL | proved | proved in 36 s | place-16c |
| Insertion delay, skew, hold, IR drop, DRC, LVS | caps of the specification | not measured yet | |

Known weaknesses, each listed in `signoff/pending`: one channel alone with a backlog
drains at only 185 cells per 1,000 core cycles, and the first control word after a
core reset is accepted without a CRC24 check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ilkrx` |
| `tb/`, `model/` | the top-level testbench, SRAM models, the reference model and the protocol models |
| `tests/` | unit benches (`tests/unit/`), test inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and the floorplan, grid, scan and placement scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks and the layout picture |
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
| `make ci` | the test command: lint at 16, 64 and 96 channels, the bench and its mutants by `signoff --only lock,design,bench,mutants`, synthesis and placement, the slack and floorplan checks (each also seen to fail on a bad input), the early sign-off on the placed DEF, and the equivalence check of the placed netlist |
| `make place` | synthesis, floorplan and placement into `build/ilkrx/` |
| `make sim` | the bench runs in the simulator of `tools/sim.mk` |
| `make unit` | the unit benches |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off run (outside CI) |
| `make picture` | the layout picture |

`build/` is not committed. Stages are redone only when the content of their inputs
changes.

## Equivalence check

`make equiv` proves that the flow's last netlist does what the RTL does. The netlist
is written from the placed database (`build/ilkrx/3_place.odb`), or taken from
synthesis while no placed database exists. A pass means that every run of the
netlist, from any power-up state, is matched by a run of the RTL at every output port
and at the pins of the 17 SRAM macros, with all five clocks running freely.
Registers are matched by behaviour, not by name, so the scan flops, buffers and
resized cells of placement are covered. The check uses the stages that synthesis
writes as hints. `make equiv-bad` runs the same check on a copy in which the driver
of `apb_pslverr` is inverted and passes only when the check reports a difference.

| Left out | Reason |
|---|---|
| Scan shift and test mode | `scan_en` and `scan_mode` are held low; the scan shift simulation covers the chains |
| `scan_out` | tied low in the RTL, it carries the chains in the netlist |
| Glitches on clocks and resets, clock-domain crossings | with several clocks the checker's pulse rules are off; sign-off checks the crossings |
| SRAM contents | the macros are compared at their pins |
| x values of the RTL | where the RTL reads an array past its end it gives x, and any netlist value is accepted there |
| Tap, fill and decap cells | they have no logic and are left out of the netlist |
