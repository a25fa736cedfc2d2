# dpd_tx

dpd_tx is one predistorting bandpass sigma-delta transmit chain of a radio-over-fiber remote-head
driver. It takes complex baseband from the fronthaul deframer, predistorts it with a three-tap LUT
memory polynomial, interpolates it by 32 to 8.5 GS/s at fs/4 and sends a 1-bit stream of 8 bits per
core cycle to the serializer. A capture of the observation link and an indirect-learning adaptation
engine keep the gain tables current, and a register ring node gives access to registers, tables and
captures. The block is flat, in ASAP7, at 1.0625 GHz, with 14 SRAM macros.

![Placed layout](doc/layout_place.png)

Placed layout (`make picture`): the six gain tables top left, the feedback and reference captures
top right, the keep-out bottom right. Flops are coloured by unit: predistorter green, interpolator
yellow, modulator cyan, capture magenta, adaptation red, controller dark green, ring node purple,
ingress blue.

**Status: not signed off.** The design is placed. A trial clock tree and global route have run on it,
but detailed routing has not. The RTL is not frozen.

## Targets and measured figures

| item | target | measured | from | state |
|---|---|---|---|---|
| output throughput | 8 bits a cycle | 8.000 | 5604468, bench `workload` (runs/2026-12-25-bench.rst) | met |
| adaptation pass, lanes times cycles | 6,500 or less | 6,322 (1 lane) | 5604468, bench `workload` (runs/2026-12-25-bench.rst) | met |
| placed setup slack at SS (ideal clocks, 5% OCV, 28 ps uncertainty) | within about 5% of the period (-47 ps) | WNS 0.0 ps, TNS 0.0 ps | 52c4822, `make ci` (runs/2026-12-25-place-one-lane.rst) | met at placement |
| starting utilisation without the keep-out | 52% | 51.81% | 52c4822, `make ci` (runs/2026-12-25-place-one-lane.rst) | met |
| cells | about 48,000 planned, 96,000 ceiling | 76,761 after synthesis | 52c4822, `make ci` (runs/2026-12-25-first-synthesis.rst) | over plan, under ceiling |
| SLVT share | 35% or less | 7.2% of 80,200 placed cells | 52c4822, `make ci` (runs/2026-12-25-place-one-lane.rst) | met at placement |
| setup and hold in both modes after routing | 0 ps | global route only: setup -34.0 ps SS, hold +6.8 ps | c9c6da3 with the stage scripts of 140766a (runs/2026-12-25-route.rst) | open |
| clk_core insertion delay | 350 ps or less | 327.0 ps SS, 219.2 ps FF (estimate: tree on placement wires) | 140766a, `make cts clock-report` (runs/2026-12-25-cts-make.rst) | open until routed |
| clk_core skew, gated and ungated | 80 ps or less | 69.1 ps SS, 46.1 ps FF (estimate) | as above | open until routed |
| regional gate output arrivals | within 25 ps | 3.4 ps SS, 8.2 ps FF spread (estimate) | as above | open until routed |
| clk_obs insertion and skew | 350 ps, 80 ps | 158.2 ps and 79.1 ps SS (estimate) | as above | open until routed |
| receive-slot standard-cell power | 15% of full load or less | not run | | open |
| static IR drop | 3% per rail or less | not run | | open |
| in-band SQNR of the modulator | no target | 19.3 dB block-parallel against 46.7 dB serial | 90bef1e, `python3 model/sqnr.py` | finding S5 |

Each figure names the commit and the run that made it, with its record under runs/.

## What is closed and what is open

Closed: every unit and macro is in at full size. The testbench passes its eight runs on the RTL
under `signoff` (lock, design and bench), and all 50 mutants of the draw are caught.
`ADAPT_LANES` is 1, set from the first per-unit count. The design is placed on the designed floorplan with the SS setup slack above, and `signoff run --early` passes on the placed
database.

Open: detailed routing, GDS, the whole sign-off run in both modes, the hand-off views, coverage,
the scan shift simulation, the receive-slot power and four-state reset scripts, and RTL freeze. The
scan chains are stitched at placement, and the clock trunk, tree and routing stages
(`make cts route finish`) and the clock report (`make clock-report`) exist but are not yet part of
a whole run. Clock figures so far are estimates on placement wires. The
block-parallel modulator's SQNR (S5), the cell count (S6), a stale capture after `adapt_enable` is
cleared (S7) and a dropped ring response (S8) are open findings in the design review table.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim/ holds the SRAM simulation models |
| tb/ | the top-level testbench |
| model/ | the bit-exact Python reference model |
| tests/ | unit tests (tests/units/), testbench vectors (tests/cases/) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | the Tcl flow, one script a stage |
| scripts/ | CI, the floorplan check and the layout picture |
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
| `make ci` | the test command: what CI runs (about 30 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow to placement, into build/dpd_tx/ |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and GDS (trial stages) |
| `make clock-report` | the project's clock figures at SS and FF in both modes |
| `make check` | the floorplan check on the placed database |
| `make picture` | the layout picture |
| `signoff run signoff/dpd_tx.toml --only lock,design,bench` | the testbench under sign-off |
| `tests/units/NAME/run.sh` | one unit test |
| `python3 model/gen_vectors.py` | regenerates the testbench vectors in tests/cases/ |

build/ may be a link to a folder outside the checkout; every stage rebuilds when the content of its
inputs changes.
