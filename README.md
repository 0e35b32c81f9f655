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

The picture is the placed design of release 1.1, run route-17g (commit a6e41ed). Each
standard cell has the colour of its unit in the synthesized netlist, and the ticks
outside the edges are the signal pins by group. From west to east you see the elastic
buffer's two columns of macros, the core logic column, and the 2 x 2 bank array with
the link memories in its channel, their column spread over the core's full height. `doc/images/ilkrx_routed.png` shows the wires on M5
to M7 and the M7 supply straps of the same run. Both pictures are drawn by
`make picture` (`scripts/layout_picture.py`).

## Current state of the main branch

The RTL on the main branch is newer than release 1.1. It mends five faults found in
release 1.1: a cell of a channel under its share could be dropped when the only free
cells lay in its tail's bank; three accepted configurations could hold every channel
XOFF with the store empty (an `RTT_WINDOW` of 0, a pool equal to the skid, a switch to
mode A); a `CONFIG_APPLY` that met a packet's first cell left the free pool at the old
size; under load a channel holding whole packets waited many rounds of the round robin;
and powered up with `rx_clk_b` stopped, the block could stay in reset for good. Each
has a bench case that fails on the release 1.1 RTL and passes now (*Verification*).
The specification states what the RTL now does, and it also settles eleven rules of the
interface that a reader of the ports had to guess.

The layout of this RTL is run route-18a (commit 219aac6; *Route-18 runs*,
`runs/route_18.rst`). The flow closes it with setup +25.8 ps and hold +20.3 ps in every
mode (shift setup +187.3 ps), no global-route edge over the reserve and no router
violation, 69.6% utilization and 98,883 cells after synthesis. Its hand-off views,
pin order and clock insertion table are committed, and the top-level grid trial passes.

Status: **not signed off.** No whole sign-off or release run was made on route-18a.
The sign-off command's size and placement checks passed on it, and a trial layout of
the interlock mend alone passed crossings, structure, equiv and slack. The signed-off
design remains release 1.1 below, which has the faults above. To sign off route-18a,
renew the record (`signoff run signoff/ilkrx.toml --record`, since cells after
synthesis and the slacks moved) and run `make release THREADS=8 JOBS=8`.

Open on the main branch:

* The admission bench's one-cell tail-bank case (the reported channels 1, 3, 6 and 8,
  and a second set) stores its cells but no longer reaches the corner it aims at on the
  merged RTL, so its probe fails in `make bench-probes`; the ten-cell part reaches it
  (two stores in a tail's bank, one after a second-slot wait, one pair read from one
  bank). The port check passes, and the ports cannot steer the bank choice.
* The round-robin bound of *Ports and registers* (37 transfers of other channels at 16
  channels) assumes that a transfer's link reads end within one round; long runs of
  enqueue link writes to one memory can exceed it. The longest wait seen was 30 in 24
  long runs.
* A probe run at `NUM_CHAN` = 96 (a parameter override outside the bench's runs) lost
  the first 24 words of delivered packets in the workload run, on both the release 1.1
  and the current RTL. The cause was not traced. The 96-channel figures of the reported
  faults were not run at the top level.
* The admission sweep with no pool at all (share 64, round trips of 0) is gone, since
  the mended check refuses it; the sweep now runs with a pool of 16.
* An apply stops the store's input for 4 core cycles (refused) or 12 (accepted).
* The rx clock start bench (`tb/rx_clock_start_tb.sv`) repeats about 40 lines of the
  rate switch bench's clock and APB drivers, and a few more of the X check bench; they
  were not gathered into a shared include.

## Release 1.1

Release 1.1 is the routed layout of run route-17g with its hand-off views. It makes the
block reachable by a chip grid: vertical M7 straps in VDD and VSS pairs every 5.4 um
carry the supply pins, as shapes at the landing sites of the chip's M8 straps alone
(every 10.8 um for each rail, VDD from y = 5.4 um, VSS 5.4 um above), and the abstract
shows them free of its M7 obstruction with M8 and M9 open. Each rx word now enters level
with its elastic-buffer macro. The link memory column runs the core's full height, so
that global routing no longer crowds the gaps between the link memories, and every stage
that sizes cells keeps to the flow's don't-use list. The RTL and the outline are release
1.0's. *Releases* (`doc/release.rst`) names each release by its commit and says
how to rebuild it; nothing depends on a tag.

Status: **signed off.** `make release THREADS=8 JOBS=8`, run from a fresh clone at commit 8d02077 with an empty build folder, rebuilt route-17g's layout exactly (DEF sha256 a27fab7a..., GDS sha256 c67fa247..., both equal to the flow's own build), built and read back the hand-off views, passed the top-level grid trial, and ended with `SIGNOFF PASS` at the release bars: 30 checks passed, among them lock, rebuilt, goals (the 1.5% drop share included) and record, and 4 did not apply (frozen, antenna, levels, faults). The run took 69 minutes. Commits from there to 5d15eeb change only documents, and later ones change the RTL (above). An earlier release run of 1.1 on route-17c (release-1.1a, commit dff0bc2) also passed; its layout was replaced, as *Releases* says.

The figures below come from these runs:

* release-1.1: `make release THREADS=8 JOBS=8` from a fresh clone at commit
  8d02077, `build/` empty: the flow to GDS, the own checks, the hand-off views with
  their read-back and the top-level grid trial, then
  `signoff run signoff/ilkrx.toml --release -j 8`.
* route-17g (commit a6e41ed, the same layout at 2db4706): the flow's timing and
  congestion, and the layout checks of the sign-off command run before the release
  (*Route-17 runs*, `runs/route_17.rst`).
* release-1.0 (commit 1b9a54a): figures of the RTL and bench that release 1.1 did not
  change, where the table says so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL (sign-off `bench`) | all pass | 11 of 11 | release-1.1 |
| Mode A throughput (goal) | >= 1,000 cells per 1,000 core cycles | 1,011 | release-1.1, bench run workload |
| 72-byte packets after a stall, 16 channels | drain the backlog | 1,325 cells per 1,000 cycles against 1,250 offered | release-1.1, bench run backpressure |
| Coverage, lines / branches | 90% / 90% | 99.9% / 99.9%, exclusions with reasons | release-1.1 |
| Mutants caught, all modules / control logic | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); the three survivors are explained in *Verification* | release-1.1 |
| XOFF latency from the crossing cell's enqueue to XOFF at `cal_xon` | <= 8 core cycles | 2 cycles at worst over 95 crossings (flow_control 20, admission 33, backpressure 22, errors 20); fails on a copy with the counts seven stages late | `make bench-probes` |
| Hazards R3 and R4 reached | in workload and backpressure | R3 29 and 89 waits, R4 1,530 and 655 meets | `make bench-probes` |
| Core clock, placed WNS (slow corner) | >= -34 ps | 0.0 ps (setup repaired at placement) | route-17g |
| Setup WNS, extracted, func_a and func_b / shift (slow) | >= 0 | +14.9 ps / +180.8 ps | route-17g |
| Hold WNS, extracted, every mode, slow / fast | >= 0 | +42.7 ps / +20.2 ps | route-17g |
| Core clock insertion / skew, func_a and func_b (slow / fast) | <= 380 ps / <= 60 ps | 360.2 / 34.5 ps, 213.9 / 20.5 ps | route-17g, *Clock insertion* |
| rx clock insertion through the mux / skew (slow / fast) | <= 450 ps / <= 60 ps | rx_clk_a 345.8 / 42.9 ps, 204.8 / 26.7 ps; rx_clk_b 343.6 / 42.9 ps, 197.5 / 26.7 ps | route-17g, *Clock insertion* |
| apb_clk skew / scan_clk skew in shift (slow) | <= 60 ps | 1.2 ps / 51.9 ps | route-17g, *Clock insertion* |
| Gray pointer bus skew | <= 600 ps | 81.9 ps at most | release-1.1, `make views` |
| Cells after synthesis | about 100,000 (planned size corrected from about 80,000) | 100,318 at `NUM_CHAN` = 16 (100,301 cells and 17 SRAMs) | release-1.1 |
| SLVT share of logic cells | <= 28% | 11.9% | release-1.1, `make views` |
| Utilization (cells, taps, macros over the core) | 62% at the floorplan | 69.7% routed | release-1.1, `make views` |
| Die (outline goal) | 1.2:1, at most 50,400 um2 | 245.92 x 204.93 um, 50,396 um2 | release-1.1 |
| Scan chains | 16, by domain, balanced within one flop | 16 (rx 600, APB 76, core 14 of 1,303 to 1,304); shift simulation passes on the routed netlist | release-1.1 |
| Global route overflow / router violations | 0 / 0 | 1 gcell edge one track over the router's 20% reserve, with free tracks left (8 in route-17c, none in route-17e's first route) / 0 | route-17g, *Route-17 runs* |
| Rate switch with traffic halted, rx clock at the mux output | no pulse shorter than the faster source's half period (650 ps at 1 ps), no beat lost | 650 ps high and low, 96 of 96 packets whole, `RX_DROPS` 0, on the RTL and the routed netlist | release-1.1, `make rate-switch-pulse` |
| Control outputs after each reset | never unknown | none unknown, RTL and routed netlist | release-1.1, `make xcheck` |
| Routed netlist equal to the RTL | proved | equivalent | release-1.1 (sign-off `equiv`), CI trial at aa1cb4b |
| Sign-off slack, every mode: setup slow / hold fast / hold slow | >= 0 | +21.6 ps / +17.0 ps / +35.4 ps | release-1.1 |
| Sign-off slack, shift: setup slow | >= 0 | +182.8 ps | release-1.1 |
| Static IR drop, fed at the landing sites, VDD / VSS | <= 1.5% (block's share of 3%) | 1.34% / 1.18% | release-1.1 (VDD), route-17g (both) |
| Top-level grid trial on the abstract | a via on every landing site, grids connected | 810 of 810 sites for each rail; fails on release 1.0's abstract | release-1.1, `make handoff`, `make top-trial-bad` |
| LVS (metal and vias traced to cell pins), routing, grid, electrical | pass | pass | release-1.1 |
| DRC on the windows that the check draws | pass | pass on 105 of 525 windows | release-1.1 |
| Gate-level bench runs, synthesized and routed netlists | all pass | 22 of 22 | release-1.1 |
| Hand-off views equal to the committed ones (`rebuilt`) | LEF equal, Liberty within 1% | 7 of 7 | release-1.1 |
| Power, bench workload, typical corner | reported | 202.5 mW (macros 135.4 mW) | release-1.1 |
| Whole sign-off at the release bars, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (lock, rebuilt, goals and record included), 4 not applicable | release-1.1 |

Open items and known weaknesses:

* `signoff/pending` keeps two rows of the project's own: one channel alone with a
  backlog drains at only 185 cells per 1,000 core cycles; and a `tool:` row, since the
  sign-off command refuses a `[limits]` entry that tightens the drop limit to the block's
  1.5% share ("already set, to another value, by an included file"), though its help
  says that a configuration may tighten a bar. The share stands in as a `[[goal]]` on the
  same figure, which the goals check judges at every whole run.
* Global routing of route-17g (release 1.1) ends with one gcell edge one track over the router's 20%
  reserve, beside link memory 1's pin edge, with free tracks left (8 edges in route-17c;
  the spread link column brought route-17e's first route to none). The detailed router
  finishes with no violation. The review asked for none, so this stays listed (*Route-17
  runs*).
* The M7 grid is twice as dense as planned (a pair every 5.4 um, not 10.8 um), because
  the planned grid dropped 2.33% against the block's 1.5% share.
* Standard-cell area grows from 15,366 um2 at the floorplan to 18,838 um2 routed (62% to
  69.7%, against the flow's ceiling of 70%), most of it hold buffers from the shift-mode
  hold pass at a 50 ps margin. *Area growth from synthesis to routing*
  (`runs/area_growth.rst`) says what could be recovered; nothing was tried.
* The XOFF latency and hazard R3 and R4 probes are bound into the design's internals,
  which the sign-off bench may not reference, so they run in `make bench-probes`
  rather than in sign-off or CI (several simulator builds of about 12 minutes). One more register stage still meets 8 cycles (XOFF shows
  after 2), so the bad copy delays the counts by seven stages.
* Three mutants survive (two that no port can show, and one that needs a parser
  backlog case).
* After a core reset in mid-traffic, the bench pins which control word the parser
  fails, but not that the burst it opens is discarded. After an rx reset in mid-traffic
  the model fails no word, and cases with the link quiet check the rule.
* DRC is judged on the windows that the sign-off command draws; windows that no draw
  took were not checked.
* The hand-off read-back holds each timing model to the block's own port slack only
  within 100 ps (the model times a port from the register at the port, the block from
  the reference register; route-17g's shift model read 51.4 ps apart at scan_out[0]),
  which catches a latency counted twice or lost but not a few ps; and the SPEF of the
  slow and the fast corner are the same extraction.
* `make model` (both protocol models pass) runs outside CI.

## Hand-off views

`make handoff` builds every view from the routed database into `build/handoff/`, and
reads each back before it passes (`make handoff-bad` shows each read-back failing on a
damaged copy), and runs the top-level grid trial on the new abstract (`make top-trial-bad`
shows the trial failing on release 1.0's abstract). `make signoff`, `make release` and
`make ci` run it. The abstract and
the timing models are committed under `views/`, each beginning with a line that names
its generator and the commit of the layout, and sign-off's `rebuilt` check holds them
to the ones just built. The committed views are those of route-18a (layout commit
219aac6), not yet signed off; release 1.1's are at commit 5d15eeb. *Integration notes* (`doc/integration.rst`) tells the chip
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

CI (`.ci/run`) on a fresh clone of commit aa1cb4b, with an empty home, took 22 minutes:
the flow branch 13 minutes and the bench branch 22. Later commits change only the sign-off
record and documents.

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
