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

The picture is the routed design of run route-16i (west: the elastic buffer's two
columns; middle: the core logic column; east: the 2 x 2 bank array with the link
memories in its channel). `doc/images/ilkrx_placed.png` shows the same floorplan
before routing. Both are written by `make picture`.

## Release 1.0

Release 1.0 is the routed layout of run route-16i with its hand-off views. It is
tagged `v1.0`, and *Release 1.0* (`doc/release.rst`) names its commit, the run that
signed it off and the views that belong to it. The design is **signed off**:
`make release`, run from a fresh clone with an empty build folder at commit 1b9a54a,
rebuilt the layout of route-16i exactly (DEF sha256 4698645d...), built and read back
the hand-off views, and ran `signoff run signoff/ilkrx.toml --release`
(run release-1.0, excerpts in *Whole sign-off*, `runs/signoff.rst`). It ended with
`SIGNOFF PASS`: 30 checks passed, among them the rebuilt check of the committed views,
the goals (throughput and outline) and the record check, and 4 did not apply. The
release bars refused nothing.

The RTL is frozen at commit b548b95 (see *RTL freeze* in the specification), with one
later change, at commit 3c9ffb8, whose reason is review case B4 after a core reset.
The layout's inputs last changed at commit 90b438a (a comment in the pin placement
script; the DEF is the same as at 331ae7b). One item of the project's own stays open
in `signoff/pending`; it is not a sign-off item and is given below the table.

Figures come from these runs:

* release-1.0: `make release THREADS=8 JOBS=8` at commit 1b9a54a from a fresh clone,
  `build/` linked to an empty folder: the flow to GDS (the same DEF as route-16i), the
  own checks, the hand-off views with their read-back, then
  `signoff run signoff/ilkrx.toml --release -j 8`. It took 2 hours 21 minutes.
* signoff-16i-clean: `make signoff` at commit ef53012 from a fresh clone, the same
  layout, with `SIGNOFF PASS` (29 checks, goals and record included). The bench
  figures of `runs/signoff.csv` were renewed at that commit.
* route-16i (commit 331ae7b, reproduced exactly at dd2cb9f, ef53012 and 1b9a54a): the
  flow's timing and the equivalence check. CI runs this flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL (sign-off `bench`) | all pass | 11 of 11 | release-1.0 |
| Mode A throughput (goal) | >= 1,000 cells per 1,000 core cycles | 1,011 | release-1.0, bench run workload |
| 72-byte packets after a stall, 16 channels | drain the backlog | 1,325 cells per 1,000 cycles against 1,250 offered | release-1.0, bench run backpressure |
| Coverage, lines / branches | 90% / 90% | 99.9% (2,049 of 2,051) / 99.9% (723 of 724), exclusions with reasons | release-1.0 |
| Mutants caught, all modules / control logic | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); the three survivors are explained in *Verification* | release-1.0 |
| Core clock, placed WNS (slow corner) | >= -34 ps | 0.0 ps (setup repaired at placement) | route-16i |
| Setup WNS, extracted, func_a and func_b / shift (slow) | >= 0 | +12.6 ps / +210.2 ps | route-16i |
| Hold WNS, extracted, func_a and func_b / shift (fast) | >= 0 | +20.3 ps / +20.3 ps | route-16i |
| Core clock insertion / skew, func_a and func_b (slow / fast) | <= 380 ps / <= 60 ps | 365.3 / 44.6 ps, 223.9 / 33.1 ps | release-1.0, *Clock insertion* |
| rx clock insertion through the mux / skew (slow / fast) | <= 450 ps / <= 60 ps | rx_clk_a 348.4 / 44.0 ps, 198.7 / 27.0 ps; rx_clk_b 349.6 / 44.0 ps, 198.2 / 27.0 ps | release-1.0, *Clock insertion* |
| apb_clk skew / scan_clk skew in shift (slow) | <= 60 ps | 1.2 ps / 53.2 ps | release-1.0, *Clock insertion* |
| Gray pointer bus skew | <= 600 ps | 91.0 ps at most | release-1.0, `make views` |
| Cells after synthesis | about 100,000 (planned size corrected from about 80,000; split by unit in the specification, *Data flow*, where the burst parser is a quarter) | 100,318 at `NUM_CHAN` = 16 (100,301 cells and 17 SRAMs) | route-16i, `make unit-cells` |
| SLVT share of logic cells | <= 28% | 11.5% | release-1.0, `make views` |
| Utilization (cells, taps, macros over the core) | 62% at the floorplan | 69.0% routed | release-1.0, `make views` |
| Die (outline goal) | 1.2:1, at most 50,400 um2 | 245.92 x 204.93 um, 50,396 um2 | release-1.0 |
| Scan chains | 16, by domain, balanced within one flop | 16 (rx 600, APB 76, core 14 of 1,303 to 1,304); shift simulation passes on the routed netlist | release-1.0 |
| Global route overflow / router violations | 0 / 0 | 0 / 0 | route-16i |
| Rate switch with traffic halted, rx clock at the mux output | no pulse shorter than the faster source's half period (650 ps at 1 ps), no beat lost | 650 ps high and low over 18 switches, 96 of 96 packets whole, `RX_DROPS` 0, on the RTL and the routed netlist | release-1.0, `make rate-switch-pulse` |
| Control outputs after each reset | never unknown | none unknown, RTL and routed netlist | release-1.0, `make xcheck` |
| Routed netlist equal to the RTL | proved | proved in 58 s | route-16i |
| Sign-off slack, func_a and func_b: setup slow / hold fast | >= 0 | +14.9 ps / +19.3 ps | release-1.0 |
| Sign-off slack, shift: setup slow / hold fast | >= 0 | +206.1 ps / +19.3 ps | release-1.0 |
| Static IR drop (VDD), fed at the block's M6 pins | <= 3% | 1.07% | release-1.0 |
| LVS (metal and vias traced to cell pins), routing, grid, electrical | pass | pass | release-1.0 |
| DRC on the windows that the check draws | pass | pass on 105 of 525 windows, and on four more draws of the same GDS (`--seed 2` to `--seed 5`) | release-1.0, seeds on route-16i |
| Gate-level bench runs, synthesized and routed netlists | all pass | 22 of 22 | release-1.0 |
| Port register skew, core / rx (mode A) at SS | within the clocks check's bounds (33.9 / 65.0 ps) | 10.2 / 22.6 ps | release-1.0 |
| Hand-off views equal to the committed ones (`rebuilt`) | LEF equal, Liberty within 1% | 7 of 7: the LEF equal, no Liberty entry different | release-1.0 |
| Power, bench workload, typical corner | reported | 199.9 mW (macros 135.5 mW) | release-1.0 |
| Whole sign-off at the release bars, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (rebuilt, goals and record included), 4 not applicable | release-1.0 |

Open items of the project's own, listed in `signoff/pending`: one channel alone with a
backlog drains at only 185 cells per 1,000 core cycles. Known weaknesses, listed where
they apply in *Integration notes*, *Verification* and *Whole sign-off*:

* The supply pins are the M6 straps of the grid, under the block's own M7 signal
  wiring, and the abstract obstructs M7. A top grid therefore cannot join the block
  through the abstract, and the block's drop was computed with the supply fed at every
  M6 strap. The fix, supply pins on straps that no signal covers, changes the layout
  and is not part of this release.
* The rx words enter the west edge in beat order over the core height, so only word 0
  lies level with its elastic-buffer macro (see *Pin order*). The layout meets timing
  with it.
* Three mutants survive (two that no port can show, and one that needs a parser
  backlog case). The elastic buffer's `head_valid` mutant is caught by trains repeated
  at every start phase, since the ports cannot force one alignment.
* After a core reset in mid-traffic, the bench pins which control word the parser
  fails, but not that the burst it opens is discarded; that part is checked at
  power-up and after a core reset with the link still. After an rx reset in
  mid-traffic the model fails no word, and cases with the link quiet check the rule.
* DRC is judged on the windows that the sign-off command draws (five draws of 105 of
  525 windows passed on this GDS); windows that no draw took were not checked.
* The hand-off read-back holds each timing model to the block's own port slack only
  within 50 ps, and the SPEF of the slow and the fast corner are the same extraction,
  since the kit's rules hold one RC model.
* `make model` (both protocol models pass, 50,009 and 113,568 states) runs outside CI.

## Hand-off views

`make handoff` builds every view from the routed database into `build/handoff/`, and
reads each back before it passes (`make handoff-bad` shows each read-back failing on a
damaged copy). `make signoff`, `make release` and `make ci` run it. The abstract and
the timing models are committed under `views/`, each beginning with a line that names
its generator and the commit of the layout, and sign-off's `rebuilt` check holds them
to the ones just built. *Integration notes* (`doc/integration.rst`) tells the chip
integrator how to use them.

| View | File under `build/handoff/` | Command |
|---|---|---|
| Filled, merged GDS | `gds/ilkrx.gds` | `make handoff` (from `make final`) |
| Abstract (committed as `views/ilkrx.lef`) | `lef/ilkrx.lef` | `make handoff` |
| Timing models, func_a, func_b and shift at the slow and fast corners (committed under `views/`) | `lib/ilkrx_<mode>_<corner>.lib` | `make handoff` |
| Routed netlist, and one with supplies and physical cells for the top's LVS | `netlist/ilkrx.v`, `netlist/ilkrx_pg.v` | `make handoff` |
| Parasitics, slow (maximum RC) and fast (minimum RC) | `spef/ilkrx_slow.spef`, `spef/ilkrx_fast.spef` | `make handoff` |
| Constraints as signed off, each mode at each corner, and a short file for the top in each mode | `sdc/ilkrx_<mode>_<corner>.sdc`, `sdc/ilkrx_<mode>_top.sdc` | `make handoff` |
| Routed database and its DEF | `db/ilkrx.odb`, `db/ilkrx.def` | `make handoff` |
| Pin order for the PCS and queue-manager owners | `doc/pins.rst` (committed) | `make pins-doc` |
| Insertion and skew of each clock port per mode | `doc/insertion.rst` (committed) | `make insertion-doc` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ilkrx` |
| `tb/`, `model/` | the top-level testbench, the own check benches, SRAM models, the reference model and the protocol models |
| `tests/` | unit benches (`tests/unit/`), test inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and the floorplan, grid, scan, clock tree, routing and report scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, slack, clock views, scan chains), the hand-off views and their read-back, the pin order, and the layout picture |
| `views/` | the committed hand-off abstract and timing models |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | the specification (`plan.rst`) and its chapters, the integration notes, the pin order, the clock insertion table and the release notes |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Verilator, Python 3, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lint at 16, 64 and 96 channels; the bench, its coverage and its mutants by `signoff --only lock,design,bench,coverage,mutants`; the flow from synthesis to GDS; the placed and routed slack checks, which fail on any miss that `signoff/pending` does not list (the router stage itself stops on any router violation); the early sign-off on the placed DEF; the equivalence check of the routed netlist; the floorplan and scan check; the clock views and the committed insertion table; the hand-off views with their read-back and the committed pin order; the scan shift, reset and rate-switch simulations on the RTL and the routed netlist. Every check of the project's own is also run on a bad input, on which it must fail |
| `make final` | the flow from synthesis to the routed, filled GDS in `build/ilkrx/` (`make place`, `make cts`, `make route` stop earlier) |
| `make views` | clock insertion and skew per mode and corner, SLVT share and utilization, and Gray bus skew of the routed database (`scripts/views.mk`) |
| `make scan-shift`, `make xcheck`, `make rate-switch-pulse` | the own simulation checks (`tools/checks.mk`); `NETLIST=` names a netlist |
| `make sim` | the bench runs in the simulator of `tools/sim.mk` |
| `make unit` | the unit benches |
| `make model` | the two protocol models (outside CI); installs the `rumur` package when the checker is missing |
| `make unit-cells` | the cells, flops and macros of each unit in the synthesized netlist, adding up to the synthesis count (`make unit-cells-bad` shows it failing on a netlist without a unit and on a count one cell off) |
| `make handoff` | the hand-off views of the routed database, each read back (`scripts/handoff.mk`); `make handoff-commit` copies the abstract and models to `views/` |
| `make pins-doc`, `make insertion-doc` | the pin order and the clock insertion table in `doc/` |
| `make signoff` | the routed layout, the own checks, the hand-off views, then the whole sign-off run (outside CI; over two hours on this machine) |
| `make release` | the same, with the release bars (`signoff run --release`) |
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
