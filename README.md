# dpd_tx

dpd_tx is one predistorting bandpass sigma-delta transmit chain of a radio-over-fiber remote-head
driver. It takes complex baseband from the fronthaul deframer, predistorts it with a three-tap LUT
memory polynomial, interpolates it by 32 to 8.5 GS/s at fs/4 and sends a 1-bit stream of 8 bits per
core cycle to the serializer. A capture of the observation link and an indirect-learning adaptation
engine keep the gain tables current, and a register ring node gives access to registers, tables and
captures. The block is flat, in ASAP7, at 1.0625 GHz, with 14 SRAM macros.

![Cells of the final layout](doc/layout_cells.png)

Final layout without wires, straps or fill (`make picture-cells`): the six gain tables top left, the
feedback and reference captures top right, the keep-out bottom right. Flops are coloured by unit:
predistorter green, interpolator yellow, modulator cyan, capture magenta, adaptation red, controller
dark green, ring node purple, ingress blue. The routed picture with the supply straps is
doc/layout_final.png (`make picture-final`).

**Status: release 1.2 stands at a3aa088, a new implementation of 1.1's function with the same
abstract; release 1.1 stands at 4662665 and release 1.0 at 875fe40. `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of a3aa088, with build/ linked to an empty folder, rebuilt
1.2 from RTL to GDS and gave SIGNOFF PASS with 30 checks passed, nothing pending, with every own
check passing and every target of 1.2 met (runs: Release 1.2). The commits after a3aa088 change
documents and run records only.**

Release 1.0: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 875fe40, with build/ linked
to an empty folder, rebuilt the design from RTL to GDS in 88 minutes and gave SIGNOFF PASS with 30
checks passed and nothing pending, in both modes at every corner, with `lock`, the committed views
(`rebuilt`) and the record among them (runs: Release 1.0). Every own check passed, each with its
failing case; the whole command took 141 minutes. The RTL is frozen at e6ad7fb, with three changes
after freeze for review findings S7 and S8 and for the four-state simulation (Floorplan in the
plan).

Release 1.1: version 1.1 adds the serializer lane inversion (CTRL bit 2 `ser_invert`, ID
0xD7D0_0101) as an ECO of 19 cells on the final 1.0 database (`make eco` at 4662665, runs: ECO 1.1), with the
layout of 1.0 frozen. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 4662665, with
build/ linked to an empty folder, rebuilt 1.0 byte for byte, made the ECO, and gave SIGNOFF PASS for
both configurations, dpd_tx (30 passed) and dpd_tx-eco (31 passed), with every own check of both
versions passing: 32 of 32 steps in 209 minutes (runs: Release 1.1).

## Targets and measured figures

The 1.0 figures come from the release run, `make signoff SIGNOFF_FLAGS=--release` of 875fe40 (runs:
Release 1.0), unless the row says otherwise. Its database is byte for byte that of the closure run
(runs: Closure run), whose record has the detail. The 1.1 figures come from the release run of 1.1,
`make signoff SIGNOFF_FLAGS=--release` of 4662665 (runs: Release 1.1): `make eco`, `signoff run
signoff/dpd_tx_eco.toml --release` and the `eco-*` own checks, which gave the same figures as the
checkout's build (runs: ECO 1.1). The state column holds for both.

| item | target | 1.0 measured | 1.1 measured | from | state |
|---|---|---|---|---|---|
| sign-off verdict, both modes | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed, nothing pending | SIGNOFF PASS (dpd_tx-eco, `--release`), 31 checks passed, nothing pending | `signoff run --release` | met |
| die area | 33,511 um² or less (outline fixed at RTL freeze) | 33,510.2 um² (231.552 x 144.720 um) | 33,510.2 um², unchanged | `signoff run`, goal | met |
| setup at SS, 28 ps uncertainty, 5% OCV | 0 ps or more | +28.0 ps func, +155.4 ps shift | +28.0 ps func, +155.4 ps shift | `signoff run` | met |
| hold at SS and FF, 8 ps uncertainty | 0 ps or more | +10.5 ps func (FF), +7.9 ps shift (FF), +26.0 ps (SS) | +10.5 ps func (FF), +7.9 ps shift (FF), +26.0 ps (SS) | `signoff run` | met |
| hold margin for flat timing in the chip (Integration notes) | 6 ps beyond the uncertainty at FF | +10.5 ps func, +7.9 ps shift | +10.5 ps func, +7.9 ps shift; +17.0 ps on the changed paths | `signoff run` | met |
| clock-pin slew at TT | 60 ps or less | 44.8 ps | 44.8 ps | `signoff run` | met |
| output throughput | 8 bits a cycle | 8.000 | 8.000 | `signoff run`, bench `workload` | met |
| adaptation pass, lanes times cycles | 6,500 or less | 6,322 (1 lane) | 6,322 (1 lane) | `signoff run`, bench `workload` | met |
| coverage of lines and branches | 90% | 98.7% and 97.0% | 99.4% and 98.6% (patched sources, with the full-queue ring run) | `signoff run` | met |
| static IR drop | 3% per rail or less | 1.52% (9.5 mV, workload at SS) | 1.52% (9.5 mV, workload at SS) | `signoff run` | met |
| clk_core insertion delay, every flop and macro pin | 350 ps or less | 290.5 ps SS, 196.6 ps FF | 290.5 ps SS, 196.6 ps FF | `make clock-report` | met |
| clk_core skew, gated and ungated | 80 ps or less | 50.3 ps SS, 37.8 ps FF | 50.4 ps SS, 37.8 ps FF | `make clock-report` | met |
| regional gate output arrivals | within 25 ps | 4.5 ps SS, 8.8 ps FF (five gates) | 4.5 ps SS, 8.8 ps FF | `make clock-report` | met |
| clk_obs insertion and skew | 350 ps, 80 ps | 138.1 ps and 25.0 ps SS, 95.0 ps and 23.7 ps FF | unchanged | `make clock-report` | met |
| clock leaves split by the ECO | none | none (442 leaves, clock pins 49.1 ps SS, 42.9 ps FF routed) | none; the new register joins a clk_ctl leaf | `make clock-report`, ECO log | met |
| receive-slot standard-cell power | 15% of full load or less | 7.06% (2.20 of 31.20 mW, SS) | 7.06% (2.20 of 31.21 mW, SS) | `make rxslot-power` | met |
| SLVT share | 35% of cells or less | 9.69% (8,840 of 91,270 cells, taps included) | 9.68% (8,840 of 91,289 cells) | `make area-report` | met |
| utilisation without the keep-out | 52% at the start | 48.96% of the final core (51.81% at the start) | 48.97% of the final core | `make area-report` | as frozen |
| scan chains | 16, each in one clock domain | 16 of 16 pass the shift simulation, 12,061 flops | 16 of 16, 12,062 flops | `make scan-shift` | met |
| control outputs after reset | never unknown | none unknown, full reset and each reset alone, on the RTL as it is | none unknown, on the patched RTL | `make reset-x` | met |
| cells | about 48,000 planned, 96,000 ceiling | 76,460 after synthesis, 86,494 placed | 76,228 after synthesis of the patched RTL; 19 added by the ECO | `signoff run` | over plan, under ceiling |
| scan-shift power, 100 MHz at SS | no target | 15.9 mW estimated without vectors (4.8 mW SRAMs) | not estimated | `make shift-power`, after the release (runs: Scan-shift power) | estimate |
| in-band SQNR of the modulator | no target | 19.3 dB block-parallel against 46.7 dB serial | unchanged | 90bef1e, `python3 model/sqnr.py` | finding S5 |

The run records are under runs/, listed by title in the table of runs.

## What is closed and what is open

Closed:

- Every unit and macro is in at full size. The RTL was frozen at e6ad7fb with the outline above,
  and the three changes after freeze each have their reason in the plan and in the review table.
- Review findings S7 (a clear of `adapt_enable` discards the capture and any update not yet
  swapped in) and S8 (busy and error responses queue in request order) are fixed, with unit tests
  that fail on the old RTL and bench runs (Design review).
- Release 1.0: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 875fe40 rebuilds the
  design from RTL to GDS, builds the views, runs the sign-off command with the release bars and
  every own check, and took 141 minutes with the thread counts pinned. It repeats exactly: the
  netlists, the DEF, the database and the text views of the release run equal those of the
  project's checkout byte for byte (runs: Release 1.0).
- The margins that the previous sign-off left thin were fixed in the clock stage and the ECO
  stages (runs: Closure run): leaves are built to meet the routed clock-pin slew, so the ECO splits
  none; the ungated `clk_obs` branch is padded to the gated mean; `clk_ring` enters through a buffer
  at its port; hold keeps at least 6 ps beyond the uncertainty at FF in both modes.
- The timing section of the plan tabulates every exception of each mode with the endpoints that it
  covers (none covers a path inside one clock), and the clock trunk notes tabulate the five gate
  enables with their gating checks at SS and FF.
- The hand-off views are built by `make views`, the text views (LEF, Liberty, SDC) are committed in
  views/ and named under `[[rebuilt]]`, and the view check compares the models' port arcs with the
  block's own timing at SS and FF and the LEF with the database (Integration notes).
- CI runs the function checks with coverage and mutants, the unit tests, the reset simulations,
  the flow to placement with `signoff --early`, the floorplan check and the area report, each with
  its failing case (19 steps, 19 passed in a fresh clone of 3ea6275 with an empty HOME).
- Version 1.1 (runs: ECO 1.1), as it stands at 4662665: the lane inversion is a patch set in eco/ that `make eco-source`
  applies to a copy of the sources, with its own bench run, unit tests, coverage and mutants, and
  an ECO stage (eco/ser_invert.tcl) on the final 1.0 database that adds 19 cells, moves none and
  reroutes 43 nets (the 39 whose pins changed, and four beside the new wires whose segments the
  router changed). `signoff/dpd_tx_eco.toml` keeps the 1.0 ports, pins, pin order, outline,
  placement and clock tree frozen, and passed with `--release` in the release run of 1.1, as did
  every own check on the 1.1 database. `make` still rebuilds the 1.0 database byte for byte: no
  1.0 stage changed.
- Release 1.1: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 4662665 builds 1.0
  and then the ECO, and signs off both; it took 209 minutes, and its 1.0 and 1.1 netlists, DEFs,
  databases and text views equal the checkout's byte for byte (runs: Release 1.1).
- Release 1.2: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of a3aa088 builds 1.2
  from RTL to GDS, and its views equal those built before from 6848fe3's placement byte for byte
  (runs: Release 1.2). Every 1.2 target is met (Releases, 1.2).

Open, and noticed but left alone:

- In 1.0 and 1.1 the `clk_ring` entry buffer drives 110 um of wire to the root buffer, whose input
  sees 127.6 ps at SS. The 1.2 clock stage repeats that wire every 60 um or less.
- The router of 1.0's timing ECO stage (flow/eco.tcl) stopped on a pin without access (DRT-1231) on a
  flop that the round did not touch, and make ran the stage a second time. The cause was traced
  since: the scan enable wire had been saved in two pieces that meet inside the pin on the edge of
  a router window. flow/eco.tcl now routes such nets again, and on 1.0's inputs the stage routed in
  one session with the same repairs (runs: Lost pin access in the timing ECO stage). The releases
  1.0 and 1.1 keep the retry at their own commits.
- The SRAM views are typical-only, so the macro figures (macro clock pins, macro power, drop) are
  estimates.
- The hold margin for flat timing in the chip rests on figures for another block; dpd_tx was not
  timed flat in a top.
- The platform's FF release of the RVT SIMPLE cells differs from the SS one in a few arcs
  (HAxp5, XNOR2x1, XOR2xp5), and OpenROAD warns about them whenever both corners are loaded.
- Design review findings S5 (block-parallel modulator SQNR) and S6 (cell count) stay open.
- A ring master that keeps more than four requests waiting loses the fifth busy or error response.
  The bench's ring run now fills the queue (two error and two busy responses) and checks
  that the fifth is dropped and the four leave in request order; whether four busy responses can
  be queued at once was not settled.
- The power in the scan-shift mode is an estimate without vectors (runs: Scan-shift power), the
  TT timing models of 1.0 and 1.1 are not compared with the block's own timing (1.2's are), and no mirrored instance has
  been placed or checked (Integration notes, Known limitations).
- `runs/signoff.csv` is written by `signoff run --record`. It holds the figures of the 1.2 build
  of 3ea6275's flow (written at 7ddcc18); those of 1.0 and 1.1 are in the file at their release
  commits, and each release run matched them (23 of 23).

## Releases

### 1.2

- Commit: a3aa088. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it, with build/
  linked to an empty folder, gave SIGNOFF PASS with 30 checks passed and nothing pending, with
  `lock`, `rebuilt` and `record` among them, and every own check passing, each with its failing
  case: 24 of 24 steps in 343 minutes (runs: Release 1.2). Its views equal those committed in
  views/ byte for byte. The documents that go with it are those of the latest commit; the commits
  after a3aa088 change documents and run records only.

Release 1.2 implements 1.1's function and register map again from RTL, with the same outline, pins
and pin order, so that the chip swaps GDS, netlist and models and keeps its floorplan. The 1.1
change was taken into the sources as a change after freeze (Floorplan in the plan), and the
testbench and its vectors are the specification's locked 1.1 bench. The floorplan stage keeps the
frozen height of 144.720 um.

The changes, each with its run record: three-product Booth multipliers, a squarer in the energy and
index units and a leaner lag multiplier (runs: Multipliers of release 1.2); 50 local clock gates on
register banks below the regional gates, each with its own subtree joined high in its region's tree
(Register bank clock gates in the plan); scan chains stitched again by clock leaf after the tree and
hold repaired with delay cells (runs: Scan order by clock leaf and hold repair with delay cells);
clock feeds for the SRAMs beside the leaf's parent; repeaters on the `clk_ring` entry; the timing ECO
stage routing in one session (runs: Lost pin access in the timing ECO stage); and the slot buffer and
`active_flight` declared packed, because synthesis had widened them as memories into flops named
after other RTL registers (runs: First routed builds of release 1.2). Synthesis keeps registers of
equal next state apart, as the RTL has them, since merged copies failed the sign-off RTL comparison
once the restructured multipliers left some points to random cycles (runs: Register merges and the
RTL comparison), and the finish stage swaps the cells of the worst setup path to SLVT where the
timing ECO's own estimate had been 14 ps better than its routed extraction (runs: Build of release
1.2 at 6848fe3). The clock stage and the shift-mode stage repair hold with 12 ps of margin rather
than 15, since most scan links inside one clock leaf read between the two on placement estimates
(same record).

The figures of the 3ea6275 flow were first measured on its build from the placement of the
checkout's 6848fe3 build (whose earlier stages have the same inputs), in a worktree with its own
build folder (runs: Build of release 1.2 at 6848fe3); commit 7ddcc18 carries its views and
`runs/signoff.csv`. The release run of a3aa088, the same flow built whole from RTL, gave the same
views byte for byte, the same figures from the sign-off command and the same own-check figures
(runs: Release 1.2), so the column is that of the release. The 6848fe3 column is the flow before
the margin change; the release run of 2690e5e rebuilt it byte for byte (runs: Release run of
2690e5e).

| figure | 1.1 | 1.2 target | 1.2, 6848fe3 flow (release run of 2690e5e) | 1.2, 3ea6275 flow (release run of a3aa088) | from | state |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 31 passed | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 passed | SIGNOFF PASS with `--release`, 30 passed | `signoff run` | met |
| cells after synthesis | 76,228 | 72,000 or fewer | 64,545 | 64,545 | `signoff run`, goal | met |
| placed cells | 86,513 | 79,000 or fewer | 67,636 | 67,135 | `signoff run`, goal | met |
| standard-cell area | 12,067 um² | 11,200 um² or less | 10,302 um² | 10,251 um² | `signoff run`, goal | met |
| hold buffers, all classes | 6,010 | 1,500 or fewer | 1,120 | 617 | `make hold-buffers` | met |
| hold buffers on scan inputs | 4,256 | 400 or fewer | 430 | 35 (362 on SRAM inputs) | `make hold-buffers` | met |
| standard-cell power, full load, SS | 31.21 mW | 28.1 mW or less | 26.81 mW | 26.77 mW | `make rxslot-power` | met |
| receive-slot power | 7.06% | 15% or less | 7.04% | 7.05% (1.89 mW) | `make rxslot-power` | met |
| setup at SS | +28.0 ps func, +155.4 ps shift | +28.0 ps or more | +32.6, +98.2 ps | +30.4 ps func, +102.7 ps shift | `signoff run`, goal | met |
| hold at FF | +10.5 ps func, +7.9 ps shift | 6 ps beyond the uncertainty | +10.3, +10.3 ps | +8.7 ps func, +8.7 ps shift | `signoff run` | met |
| clock-pin slew at TT | 44.8 ps | 60 ps or less | 51.1 ps | 47.3 ps | `signoff run` | met |
| clk_core insertion, SS and FF | 290.5, 196.6 ps | 350 ps or less | 306.4, 203.5 ps | 307.4, 204.7 ps | `make clock-report` | met |
| clk_core skew, SS and FF | 50.4, 37.8 ps | 80 ps or less | 65.1, 48.0 ps | 64.7, 48.4 ps | `make clock-report` | met |
| regional gate outputs, SS and FF (with the controller leg) | 4.5, 8.8 ps | within 25 ps | 8.6 (16.2), 12.5 (14.5) ps | 8.8 (16.2), 9.4 (11.3) ps | `make clock-report` | met |
| clk_obs insertion and skew, SS | 138.1, 25.0 ps | 350, 80 ps | 142.4, 18.7 ps | 142.3, 18.1 ps | `make clock-report` | met |
| SLVT share | 9.68% | 35% or less | 8.51% | 8.55% (9.16% without taps) | `make area-report` | met |
| static IR drop | 1.52% | 3% or less | 1.51% | 1.51% | `signoff run` | met |
| coverage, lines and branches | 99.4%, 98.6% | 90% | 99.4%, 98.3% | 99.4%, 98.3% | `signoff run` | met |
| mutants, all and control | 100%, 100% | 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% (two survivors) | `signoff run` | met |
| scan chains | 16 of 16, 12,062 flops | 16, one clock each | 16 of 16, 11,699 flops | 16 of 16, 11,699 flops | `make scan-shift` | met |
| LEF | 1.1's | equal to 1.1's byte for byte | equal | equal | `cmp`, `rebuilt` | met |
| timing models against the block | SS and FF within 0.64 ps | SS, TT and FF | 1,320 arcs within 2 ps | 1,320 arcs within 2 ps | `make view-check` | met |
| four-state reset simulation | no output unknown | no output unknown | no output unknown | no output unknown, 16 checks in 4 reset sequences | `make reset-x` | met |

Open for 1.2:

- Hold at FF is +8.7 ps in both modes with the 12 ps margin (u_capture's feedback RAM read enable),
  against +10.3 ps with 15 ps; it keeps the 6 ps beyond the uncertainty that the integration notes
  promise, with less to spare.
- Inner clock-tree pins reach 85.3 ps at SS and 75.1 ps at FF, over the 60 ps that review finding
  T13 asks of every clock pin (sign-off holds the register clock pins, 47.3 ps at TT).
- The derated-margin chain order of review finding T2 was not built; entering each leaf at its
  latest flop was tried and changed nothing (432 buffers on scan inputs against 427).

### Rebuilding 1.0 and 1.1

Each release is rebuilt from its own commit, in a clone with build/ linked to an empty folder:

```
git clone <this repository> dpd_tx-1.1 && cd dpd_tx-1.1 && git checkout 4662665
mkdir -p /var/cache/dpd_tx-1.1 && ln -s /var/cache/dpd_tx-1.1 build
make signoff SIGNOFF_FLAGS=--release
```

Commit 875fe40 rebuilds 1.0 the same way, and 4662665 rebuilds 1.0 and then makes the 1.1 ECO on
it. The sign-off command compares a project's testbench with the specification's locked one,
which is now 1.1's bench as folded into main. At either release commit `lock` therefore fails,
and the other checks are expected to repeat their release run; this has not been run since the
fold.

### 1.1

- Commit: 4662665. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it, with build/
  linked to an empty folder, rebuilt 1.0, made the ECO and gave SIGNOFF PASS for dpd_tx (30
  passed) and dpd_tx-eco (31 passed), nothing pending, with every own check passing (runs: Release
  1.1). The commits after it change documents and run records only.
- Change: CTRL bit 2 `ser_invert` sends the complement of every bit of `ser_data`, for a
  serializer lane whose P and N are swapped on the board; ID reads 0xD7D0_0101 (Interface, Lane
  inversion). An ECO of 19 cells on the 1.0 layout; no 1.0 cell moved (runs: ECO 1.1).
- Views: the text views in views-1.1/, named under `[[rebuilt]]` of `signoff/dpd_tx_eco.toml`; the
  LEF equals 1.0's, and the models' arcs lie within 1.15 ps of 1.0's (Integration notes, Release
  1.1). GDS, netlists and SPEF are build products of `make eco-views` (build/dpd_tx_eco/views/).
- Known limitations: those of 1.0 below, and scan chain 5 is one flop longer (840) and no longer
  inverts. The bench cannot see from the ports in which cycle a ring write of CTRL is decided, so
  that cycle is checked to the cycle only in the controller unit test. The scan-shift power of 1.1
  was not estimated.

### 1.0

- Commit: 875fe40. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it, with build/
  linked to an empty folder, rebuilt the design from RTL to GDS and gave SIGNOFF PASS with
  30 checks passed and nothing pending (runs: Release 1.0). The commits after it change
  documents and run records, and add the scan-shift power estimate (`make shift-power`), which
  is not part of `make signoff` and changes no stage of the flow.
- Views: the text views in views/ (the LEF abstract, Liberty models for SS, TT and FF in the
  functional and the scan-shift mode, and the SDC of each mode), which the release run's sign-off
  found equal to the views it had just built (`rebuilt`, 9 of 9). GDS, the netlists with and
  without supplies and the SPEF are build products of `make views` (build/dpd_tx/views/). The
  integration notes give the pin orders, clocks, port budgets, power, supply straps, keep-out,
  placement of two instances and the comparison of the models with the block's own timing.
- Known limitations:
  - The SRAM views are typical-only, so the figures at the macro pins, the macro power and the
    drop are estimates.
  - Design review finding S5: the block-parallel modulator's in-band SQNR is 19.3 dB against
    46.7 dB for a serial loop. Finding S6: 76,460 cells after synthesis against the planned
    48,000 (under the 96,000 ceiling).
  - dpd_tx has not been timed flat in a top; the 6 ps of hold left beyond the uncertainty rests on
    figures for another block. No mirrored instance has been placed or checked.
  - The timing models carry the 5% derate as a constant offset per arc, measured at 4 fF; the TT
    models are not compared with the block's own timing.
  - A ring master that keeps more than four requests waiting loses the fifth busy or error
    response; a full response queue was not tested at 1.0. The bench's ring run tests it since
    (runs: Ring full response queue).
  - The power of the scan-shift mode was not measured at 1.0. After the release, `make
    shift-power` estimated it on the release database without vectors: 15.9 mW at SS and 100 MHz
    (runs: Scan-shift power).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim/ holds the SRAM simulation models |
| tb/ | the top-level testbench |
| model/ | the bit-exact Python reference model |
| tests/ | unit tests (tests/units/), the reset and scan benches, testbench vectors and failing cases (tests/cases/) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | the Tcl flow, one script a stage, and the hand-off views |
| views/ | the committed text views (LEF, Liberty, SDC), written by `make views`; 1.2's, equal to those of its release run |
| scripts/ | CI, `make signoff`, and the project's own checks |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| doc/ | the specification (plan.rst), interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (1.6 or later), which is the project's sign-off, with
OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (about 25 minutes) |
| `make signoff` | the design from RTL to GDS with its views, the sign-off run and the own checks (about two and a half hours); `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow to placement, into build/dpd_tx/ |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree with shift-mode hold, routing, timing ECO, fill and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty for each corner and mode, netlists, SPEF, SDC) |
| `make clock-report` | the project's clock figures at SS and FF in both modes (`make test-clock` for its failing case) |
| `make scan-shift` | a pattern through every scan chain of the final netlist (`make test-scan`) |
| `make reset-x` | the four-state reset simulation in Icarus (`make test-reset-x`) |
| `make rxslot-power` | receive-slot against full-load standard-cell power (`make test-rxslot-power`) |
| `make shift-power` | scan-shift power at SS without vectors (`make test-shift-power`) |
| `make area-report` | utilisation without the keep-out and the SLVT share (`make test-area`) |
| `make check` | the floorplan check on the placed database (`make check-fails`) |
| `make picture`, `make picture-cells`, `make picture-final` | the placed layout, the final cells (the picture above) and the routed layout |
| `make views-commit` | copies the built text views into views/ |
| `make view-check` | the models' port arcs and the LEF against the routed design (`make test-view-check`) |
| `make exception-report`, `make gate-report`, `make hold-buffers` | the tables of exceptions, gate enables and hold buffers (`make test-tables`) |
| `make breakdown` | full-load power at SS by group, unit and class, cells and area by unit and class, after `make rxslot-power` (`make test-breakdown`) |
| `make lockstep` | every bench run with the RTL beside that of f031ea6 (1.1's function), outputs compared in every cycle (`make test-lockstep`) |
| `make test-controller-reset` | the failing case of the random-start reset unit test (`tests/units/controller_reset`) |
| `signoff run signoff/dpd_tx.toml --only lock,design,bench` | the testbench under sign-off |
| `tests/units/NAME/run.sh` | one unit test |
| `python3 model/gen_vectors.py` | regenerates the testbench vectors in tests/cases/ |

build/ may be a link to a folder outside the checkout; every stage rebuilds when the content of its
inputs changes.
