# Fafnir-ILKRX

Fafnir-ILKRX (`ilkrx`) is the Interlaken receive skid and elastic buffer of the
traffic manager. It takes the PCS's deskewed 16-lane bundle as 512-bit beats at
769.6 MHz (mode A) or 373.1 MHz (mode B), moves it into the 1.475 GHz core clock
through a 64-beat elastic buffer, checks and decodes the burst control words, cuts the
data into 32-byte cells kept in per-channel linked lists in four 256-cell banks,
returns per-channel XON and XOFF on the in-band calendar, and hands the packets to
the queue manager on a 512-bit valid/ready port. It is hardened flat on ASAP7 with
17 SRAMs and signed off in three modes (func_a, func_b, shift) on one layout.

![Placed layout, cells coloured by unit](doc/images/ilkrx_placed.png)

The picture is the placed design of release 1.2, run route-18a (commit 219aac6). Each
standard cell has the colour of its unit in the synthesized netlist, and the ticks
outside the edges are the signal pins by group. From west to east you see the elastic
buffer's two columns of macros, the core logic column, and the 2 x 2 bank array with
the link memories in its channel, their column spread over the core's full height.
`doc/images/ilkrx_routed.png` shows the wires on M5 to M7 and the M7 supply straps of
the same run. Both pictures are drawn by `make picture` (`scripts/layout_picture.py`).

## Release 1.2

Release 1.2 is the routed layout of run route-18a with its hand-off views. Its RTL
mends five faults of release 1.1: a cell of a channel under its share could be dropped
when the only free cells lay in its tail's bank; three accepted configurations could
hold every channel XOFF with the store empty (an `RTT_WINDOW` of 0, a pool equal to the
skid, a switch to mode A); a `CONFIG_APPLY` that met a packet's first cell left the free
pool at the old size; under load a channel holding whole packets waited many rounds of
the round robin; and powered up with `rx_clk_b` stopped, the block could stay in reset
for good. Each has a bench case that fails on the release 1.1 RTL and passes now
(*Verification*). The specification states what the RTL now does, and it also settles
eleven rules of the interface that a reader of the ports had to guess. The outline,
floorplan, grid and flow settings are release 1.1's. *Releases* (`doc/release.rst`)
names each release by its commit and says how to rebuild it; nothing depends on a tag.

Status: **signed off.** `make release THREADS=8 JOBS=8`, run from a fresh clone at
commit a71ddb3 with an empty build folder, rebuilt route-18a's layout exactly (DEF sha256
e8e6939db4ce4519..., GDS sha256 04ead5aabfa11320..., both equal to the flow's own build), built and read back
the hand-off views, passed the top-level grid trial, and ended with `SIGNOFF PASS` at
the release bars: 30 checks passed, among them lock, rebuilt, goals (the 1.5% drop
share included) and record, and 4 did not apply (frozen, antenna, levels, faults). The
run took 121 minutes. Later commits change only documents, run records and the wording
of the pending list.

The figures below come from these runs:

* release-1.2: `make release THREADS=8 JOBS=8` from a fresh clone at commit a71ddb3,
  `build/` empty: the flow to GDS, the own checks, the hand-off views with their
  read-back and the top-level grid trial, then
  `signoff run signoff/ilkrx.toml --release -j 8`.
* route-18a (commit 219aac6, the same layout at a71ddb3): the flow's timing and
  congestion (*Route-18 runs*, `runs/route_18.rst`).
* probes-18a: `make bench-probes` on the bench and RTL of commit a71ddb3, the bench runs
  with the store probes bound (figures from the runs of `tools/sim.mk`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL (sign-off `bench`) | all pass | 11 of 11 | release-1.2 |
| Mode A throughput (goal) | >= 1,000 cells per 1,000 core cycles | 1,011 | release-1.2, bench run workload |
| 72-byte packets after a stall, 16 channels | drain the backlog | 1,317 cells per 1,000 cycles against 1,253 offered | release-1.2, bench run backpressure |
| Round robin, a channel holding a whole packet | served within 37 transfers of other channels (*Ports and registers*) | 19 at most, checked at the port in every run | release-1.2, bench run backpressure |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.6%, exclusions with reasons | release-1.2 |
| Mutants caught, all modules / control logic | 85% / 70% | 100% (30 of 30, 3 more proved equivalent) / 90% (18 of 20); the two survivors are explained in *Verification* | release-1.2 |
| XOFF latency from the crossing cell's enqueue to XOFF at `cal_xon` | <= 8 core cycles | 2 cycles at worst over 101 crossings (flow_control 21, admission 38, backpressure 22, errors 20); fails on a copy with the counts seven stages late | probes-18a |
| Hazards R3 and R4 reached | in workload and backpressure | R3 40 and 148 waits, R4 1,515 and 1,039 meets (10 of them emptying the channel in backpressure) | probes-18a |
| Core clock, placed WNS (slow corner) | >= -34 ps | 0.0 ps (setup repaired at placement) | route-18a |
| Setup WNS, extracted, func_a and func_b / shift (slow) | >= 0 | +25.8 ps / +187.3 ps | route-18a |
| Hold WNS, extracted, every mode, slow / fast | >= 0 | +45.9 ps / +20.3 ps | route-18a |
| Core clock insertion / skew, func_a and func_b (slow / fast) | <= 380 ps / <= 60 ps | 366.2 / 35.4 ps, 215.2 / 18.2 ps | route-18a, *Clock insertion* |
| rx clock insertion through the mux / skew (slow / fast) | <= 450 ps / <= 60 ps | rx_clk_a 288.3 / 36.0 ps, 164.0 / 24.3 ps; rx_clk_b 312.4 / 36.0 ps, 177.6 / 24.3 ps | route-18a, *Clock insertion* |
| apb_clk skew / scan_clk skew in shift (slow) | <= 60 ps | 1.4 ps / 41.5 ps | route-18a, *Clock insertion* |
| Gray pointer bus skew | <= 600 ps | 125.6 ps at most | release-1.2, `make views` |
| Cells after synthesis | about 100,000 (planned size corrected from about 80,000) | 98,883 at `NUM_CHAN` = 16 (98,866 cells and 17 SRAMs) | release-1.2 |
| SLVT share of logic cells | <= 28% | 12.0% | release-1.2, `make views` |
| Utilization (cells, taps, macros over the core) | 62% at the floorplan | 69.6% routed | release-1.2, `make views` |
| Die (outline goal) | 1.2:1, at most 50,400 um2 | 245.92 x 204.93 um, 50,396 um2 | release-1.2 |
| Scan chains | 16, by domain, balanced within one flop | 16 (rx 600, APB 76, core 14 of 1,312 to 1,313); shift simulation passes on the routed netlist | release-1.2 |
| Global route overflow / router violations | 0 / 0 | no gcell edge over the router's 20% reserve on any layer / 0 | route-18a, *Route-18 runs* |
| Rate switch with traffic halted, rx clock at the mux output | no pulse shorter than the faster source's half period (650 ps at 1 ps), no beat lost | 650 ps high and low, 96 of 96 packets whole, `RX_DROPS` 0, on the RTL and the routed netlist | release-1.2, `make rate-switch-pulse` |
| Start after a reset of all three domains with `rx_clk_b` stopped | runs on `rx_clk_a` from any interlock state | all 16 start states and the power-up state, 3 of 3 packets each, on the RTL and the routed netlist | release-1.2, `make rx-clock-start` |
| Control outputs after each reset | never unknown | none unknown, RTL and routed netlist | release-1.2, `make xcheck` |
| Routed netlist equal to the RTL | proved | equivalent | release-1.2 (sign-off `equiv`) |
| Sign-off slack, every mode: setup slow / hold fast / hold slow | >= 0 | +28.6 ps / +18.8 ps / +45.4 ps | release-1.2 |
| Sign-off slack, shift: setup slow | >= 0 | +171.4 ps | release-1.2 |
| Static IR drop, fed at the landing sites, VDD / VSS | <= 1.5% (block's share of 3%) | 1.33% / 1.17% | release-1.2 |
| Top-level grid trial on the abstract | a via on every landing site, grids connected | 810 of 810 sites for each rail; fails on release 1.0's abstract | release-1.2, `make handoff`, `make top-trial-bad` |
| LVS (metal and vias traced to cell pins), routing, grid, electrical | pass | pass | release-1.2 |
| DRC on the windows that the check draws | pass | pass on 105 of 525 windows | release-1.2 |
| Gate-level bench runs, synthesized and routed netlists | all pass | 22 of 22 | release-1.2 |
| Hand-off views equal to the committed ones (`rebuilt`) | LEF equal, Liberty within 1% | 7 of 7 | release-1.2 |
| Power, bench workload, typical corner | reported | 201.7 mW (macros 135.5 mW) | release-1.2 |
| Whole sign-off at the release bars, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (lock, rebuilt, goals and record included), 4 not applicable | release-1.2 |

Open items and known weaknesses:

* `signoff/pending` keeps two rows of the project's own: one channel alone with a
  backlog drains at only 185 cells per 1,000 core cycles; and a `tool:` row, since the
  sign-off command (version 1.6d, tried again on route-18a) refuses a `[limits]` entry
  that tightens the drop limit to the block's 1.5% share ("already set, to another
  value, by an included file"), though its help says that a configuration may tighten a
  bar. The share stands in as a `[[goal]]` on the same figure, which the goals check
  judges at every whole run.
* In the admission bench's tail-bank case, the two sets of one-cell packets into the
  last four free cells (the reported channels 1, 3, 6 and 8, and channels 0, 4, 7 and
  11) store every cell but do not reach the corner they aim at: no cell meets free
  cells in its tail's bank alone, so their probe check fails in `make bench-probes`
  and stays listed. The part with ten-cell packets and the part that fills one
  channel's share last do reach it. The port check passes, and the ports cannot steer
  the bank choice.
* The round-robin bound of *Ports and registers* (37 transfers of other channels at 16
  channels) assumes that a transfer's link reads end within one round. Long runs of
  enqueue link writes to one memory can exceed it. The longest wait seen was 30 in 24
  long runs, and 19 in the bench.
* A probe run at `NUM_CHAN` = 96 (a parameter override outside the bench's runs) lost
  the first 24 words of delivered packets in the workload run, on both the release 1.1
  and the release 1.2 RTL. The cause was not traced. The 96-channel figures of the
  faults that release 1.2 mends were not run at the top level.
* The admission sweep with no pool at all (share 64, round trips of 0) is gone, since
  the configuration check now refuses it. The sweep runs with a pool of 16.
* An apply stops the store's input for 4 core cycles (refused) or 12 (accepted).
* The rx clock start bench (`tb/rx_clock_start_tb.sv`) repeats about 40 lines of the
  rate switch bench's clock and APB drivers, and a few more of the X check bench. They
  were not gathered into a shared include.
* The protocol model of the cell store differs from the RTL in how dequeue refills its
  table and in where a cell goes when its tail's bank alone has room (the model drops
  it), so its rules 3 to 6 describe the model, not the RTL (*Model checking*).
* The M7 grid is twice as dense as planned (a pair every 5.4 um, not 10.8 um), because
  the planned grid dropped 2.33% against the block's 1.5% share.
* Standard-cell area grows from about 15,300 um2 at the floorplan to 18,783 um2 routed (62% to
  69.6%, against the flow's ceiling of 70%), most of it hold buffers from the
  shift-mode hold pass at a 50 ps margin. *Area growth from synthesis to routing*
  (`runs/area_growth.rst`) says what could be recovered; nothing was tried.
* The XOFF latency, hazard and tail-bank probes are bound into the design's internals,
  which the sign-off bench may not reference, so they run in `make bench-probes`
  rather than in sign-off or CI (several simulator builds). One more register stage
  still meets 8 cycles (XOFF shows after 2), so the bad copy delays the counts by
  seven stages.
* Two mutants in control logic survive (`enqueue` `look_tail` and `burst_parser`
  `walk_open`), as *Verification* explains.
* After a core reset in mid-traffic, the bench pins which control word the parser
  fails, but not that the burst it opens is discarded. After an rx reset in mid-traffic
  the model fails no word, and cases with the link quiet check the rule.
* DRC is judged on the windows that the sign-off command draws; windows that no draw
  took were not checked.
* The hand-off read-back holds each timing model to the block's own port slack only
  within 100 ps (the model times a port from the register at the port, the block from
  the reference register), which catches a latency counted twice or lost but not a few
  ps; and the SPEF of the slow and the fast corner are the same extraction.
* `make model` (both protocol models pass) runs outside CI.

## Release 1.1

Release 1.1 (run route-17g, release run at commit 8d02077, SIGNOFF PASS with 30 checks)
moved the supply pins to M7 shapes at the chip grid's landing sites, added the M7 grid,
placed each rx word level with its elastic-buffer macro, spread the link memory column
over the core's full height and kept every sizing step to the don't-use list. It holds
the five RTL faults that release 1.2 mends, so nothing new should use it. *Releases*
gives its commits and hashes, and *Whole sign-off* (`runs/signoff.rst`) its figures.

## Hand-off views

`make handoff` builds every view from the routed database into `build/handoff/`, and
reads each back before it passes (`make handoff-bad` shows each read-back failing on a
damaged copy), and runs the top-level grid trial on the new abstract (`make top-trial-bad`
shows the trial failing on release 1.0's abstract). `make signoff`, `make release` and
`make ci` run it. The abstract and
the timing models are committed under `views/`, each beginning with a line that names
its generator and the commit of the layout, and sign-off's `rebuilt` check holds them
to the ones just built. The committed views are those of release 1.2 (route-18a,
layout commit 219aac6); release 1.1's are at commit 5d15eeb. *Integration notes* (`doc/integration.rst`) tells the chip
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
| `make ci` | the test command, run by CI (`.ci/run`) in two branches side by side. The bench branch (log `build/ci/bench.log`): lint at 16, 64 and 96 channels, and the bench, its coverage and its mutants by `signoff --only lock,design,bench,coverage,mutants`. The flow branch: the flow from synthesis to GDS at 8 threads; the placed and routed slack checks, which fail on any miss that `signoff/pending` does not list (the router stage itself stops on any router violation); the early sign-off on the placed DEF; the equivalence check of the routed netlist; the floorplan and scan check and the scan shift simulation; the hand-off views with their read-back and the top-level grid trial. Every check of the project's own is run on a bad input, on which it must fail (`*-bad` targets, `top-trial-bad` and `gds-time-bad` included) |
| `make final` | the flow from synthesis to the routed, filled GDS in `build/ilkrx/` (`make place`, `make cts`, `make route` stop earlier) |
| `make views` | clock insertion and skew per mode and corner, SLVT share and utilization, and Gray bus skew of the routed database (`scripts/views.mk`) |
| `make scan-shift`, `make xcheck`, `make rate-switch-pulse`, `make rx-clock-start` | the own simulation checks (`tools/checks.mk`); `NETLIST=` names a netlist |
| `make sim` | the bench runs in the simulator of `tools/sim.mk` |
| `make bench-probes` | the bench runs in both simulators with the store probes bound (XOFF latency from the enqueue, hazards R3 and R4), then `make xoff-latency-bad` and `make cover-bad`, which must fail on their bad inputs (outside CI) |
| `make unit` | the unit benches |
| `make model` | the two protocol models (outside CI); installs the `rumur` package when the checker is missing |
| `make unit-cells` | the cells, flops and macros of each unit in the synthesized netlist, adding up to the synthesis count (`make unit-cells-bad` shows it failing on a netlist without a unit and on a count one cell off) |
| `make handoff` | the hand-off views of the routed database, each read back (`scripts/handoff.mk`); `make handoff-commit` copies the abstract and models to `views/` |
| `make pins-doc`, `make insertion-doc` | the pin order and the clock insertion table in `doc/` |
| `make signoff` | outside CI: the routed layout, the clock views and the committed insertion table, the reset and rate-switch simulations on the routed netlist, the hand-off views, the committed pin order and the cells of each unit, then the whole sign-off run |
| `make release` | the same, with the release bars (`signoff run --release`) |
| `make picture` | the placed picture by unit and the routed picture of M5 to M7 in `doc/images/`, from the DEFs of the build folder |

CI (`.ci/run`) on a fresh clone of commit 0c91ed2 (release 1.2's documents), with an
empty home, passed in 47 minutes: the flow branch in 16 and the bench branch, with the
admission run's third tail-bank part, in 47. Later commits change only documents.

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
