# dpd_tx

dpd_tx is one predistorting bandpass sigma-delta transmit chain of a radio-over-fiber remote-head
driver. It takes complex baseband from the fronthaul deframer, predistorts it with a three-tap LUT
memory polynomial, interpolates it by 32 to 8.5 GS/s at fs/4 and sends a 1-bit stream of 8 bits per
core cycle to the serializer. A capture of the observation link and an indirect-learning adaptation
engine keep the gain tables current, and a register ring node gives access to registers, tables and
captures. The block is flat, in ASAP7, at 1.0625 GHz, with 14 SRAM macros.

![Routed layout](doc/layout_final.png)

Routed layout (`make picture-final`): the six gain tables top left, the feedback and reference
captures top right, the keep-out bottom right, the supply straps over the whole core. Flops are
coloured by unit: predistorter green, interpolator yellow, modulator cyan, capture magenta,
adaptation red, controller dark green, ring node purple, ingress blue.

**Status: signed off.** `signoff run signoff/dpd_tx.toml` gave SIGNOFF PASS (28 checks passed, none
pending) on the routed GDS of c6c8cdc, in both modes at every corner, and every own check of the
project passes on the same database (runs: Final sign-off run). The RTL is frozen at e6ad7fb.

## Targets and measured figures

| item | target | measured | from | state |
|---|---|---|---|---|
| sign-off verdict, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | c6c8cdc, `signoff run` (runs: Final sign-off run) | met |
| setup at SS, 28 ps uncertainty, 5% OCV | 0 ps or more | +23.0 ps func, +124.4 ps shift | as above | met |
| hold at SS and FF, 8 ps uncertainty | 0 ps or more | +5.4 ps func (FF), +5.4 ps shift (FF), +8.9 ps shift (SS) | as above | met |
| clock-pin slew at TT | 60 ps or less | 54.5 ps | as above | met |
| output throughput | 8 bits a cycle | 8.000 | as above, bench `workload` | met |
| adaptation pass, lanes times cycles | 6,500 or less | 6,322 (1 lane) | as above, bench `workload` | met |
| coverage of lines and branches | 90% | 98.9% and 97.3% | as above | met |
| static IR drop | 3% per rail or less | 1.52% VDD, 1.50% VSS (workload at SS) | as above | met |
| clk_core insertion delay, every flop and macro pin | 350 ps or less | 294.1 ps SS, 197.8 ps FF | c6c8cdc, `make clock-report` (runs: Final sign-off run) | met |
| clk_core skew, gated and ungated | 80 ps or less | 58.5 ps SS, 41.1 ps FF | as above | met |
| regional gate output arrivals | within 25 ps | 6.1 ps SS, 11.6 ps FF | as above | met |
| clk_obs insertion and skew | 350 ps, 80 ps | 142.8 ps and 75.3 ps SS, 98.9 ps and 56.5 ps FF | as above | met |
| receive-slot standard-cell power | 15% of full load or less | 7.02% (2.18 of 31.09 mW, SS) | c6c8cdc, `make rxslot-power` (runs: Final sign-off run) | met |
| SLVT share | 35% of cells or less | 9.30% (8,505 of 91,474 cells) | c6c8cdc, `make area-report` (runs: Final sign-off run) | met |
| scan chains | 16, each in one clock domain | 16 of 16 pass the shift simulation, 12,034 flops | c6c8cdc, `make scan-shift` (runs: Final sign-off run) | met |
| control outputs after reset | never unknown | none unknown, full reset and each reset alone | `make reset-x` on the frozen RTL | met |
| starting utilisation without the keep-out | 52% | 51.81%; die 231.552 x 144.720 um (33,510 um²) | 52c4822, `make place` (runs: Placement at one lane) | met, fixed at RTL freeze |
| cells | about 48,000 planned, 96,000 ceiling | 76,747 after synthesis, 86,698 placed | c6c8cdc, `signoff run` | over plan, under ceiling |
| in-band SQNR of the modulator | no target | 19.3 dB block-parallel against 46.7 dB serial | 90bef1e, `python3 model/sqnr.py` | finding S5 |

Each figure names the commit and the run that made it. The run records are under runs/, listed by
title in the table of runs.

## What is closed and what is open

Closed:

- Every unit and macro is in at full size, and the RTL is frozen at e6ad7fb with the outline above
  (Floorplan in the plan).
- The routed design passes the whole sign-off run in both modes: testbench on RTL and on both
  netlists from random and all-ones starts, coverage, mutants (50 of 50), equivalence, crossings,
  timing at SS, TT and FF, electrical rules, placement, routing, grid, IR drop, DRC and LVS.
- The flow runs from the netlist to GDS under make in about 70 minutes on 8 threads, including
  shift-mode hold repair after the tree and a scripted timing ECO on the routed database (clock leaf
  splitting and hold repair in both modes, with only the touched nets routed again).
- The project's own checks run in `make signoff` with a failing case each: the clock report, the
  scan shift simulation, the four-state reset simulation, receive-slot power and the area report.
- `make views` writes the hand-off views, with a Liberty model for each corner and mode written in
  a session of its own (Integration, Hand-off views).
- CI runs the function checks with coverage, the unit tests, the reset simulation, the flow to
  placement with `signoff --early`, the floorplan check and the area report, each with its failing
  case (16 steps, about 21 minutes in a fresh clone of c6c8cdc).

Open, and noticed but left alone:

- `make signoff` as one command has not been run from a clean checkout. Its steps ran one by one
  on the build that made the figures above.
- The SRAM views are typical-only, so the macro figures (macro clock pins, macro power, drop) are
  estimates.
- clk_obs skew is 75.3 ps at SS against 80 ps: on the routed wires the ungated synchroniser branch
  arrives about 50 ps before the gated one, where placement estimates had it padded level.
- The clk_ring port drives its root buffer over about 110 um, with 192.5 ps of slew at that input
  at SS. No limit applies there, and the clock pins meet sign-off's.
- The platform's FF release of the RVT SIMPLE cells differs from the SS one in a few arcs
  (HAxp5, XNOR2x1, XOR2xp5), and OpenROAD warns about them whenever both corners are loaded.
- Icarus 13 cannot compile one genvar comparison in `dpd_capture.sv`, so the reset simulation
  compiles a copy with the same comparison written with a cast. The RTL is frozen and unchanged.
- Design review findings S5 (block-parallel modulator SQNR), S6 (cell count), S7 (stale capture
  after `adapt_enable` is cleared) and S8 (a dropped ring response) stay open in the review table.
- `runs/signoff.csv` is written by `signoff run --record` and holds the figures of the final run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim/ holds the SRAM simulation models |
| tb/ | the top-level testbench |
| model/ | the bit-exact Python reference model |
| tests/ | unit tests (tests/units/), the reset and scan benches, testbench vectors and failing cases (tests/cases/) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | the Tcl flow, one script a stage, and the hand-off views |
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
| `make signoff` | the flow to GDS, the whole sign-off run, every own check and the views (about two hours) |
| `make synth`, `make floorplan`, `make place` | the flow to placement, into build/dpd_tx/ |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree with shift-mode hold, routing, timing ECO, fill and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty for each corner and mode, netlists, SPEF, SDC) |
| `make clock-report` | the project's clock figures at SS and FF in both modes (`make test-clock` for its failing case) |
| `make scan-shift` | a pattern through every scan chain of the final netlist (`make test-scan`) |
| `make reset-x` | the four-state reset simulation in Icarus (`make test-reset-x`) |
| `make rxslot-power` | receive-slot against full-load standard-cell power (`make test-rxslot-power`) |
| `make area-report` | utilisation without the keep-out and the SLVT share (`make test-area`) |
| `make check` | the floorplan check on the placed database (`make check-fails`) |
| `make picture`, `make picture-final` | the placed and the routed layout pictures |
| `signoff run signoff/dpd_tx.toml --only lock,design,bench` | the testbench under sign-off |
| `tests/units/NAME/run.sh` | one unit test |
| `python3 model/gen_vectors.py` | regenerates the testbench vectors in tests/cases/ |

build/ may be a link to a folder outside the checkout; every stage rebuilds when the content of its
inputs changes.
