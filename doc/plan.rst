=================
dpd_tx plan
=================

dpd_tx is one transmit chain of the radio-over-fiber remote-head driver. It takes complex
baseband from the fronthaul deframer at 265.625 MS/s, predistorts it with a three-tap LUT memory
polynomial, interpolates it by 32 to 8.5 GS/s real at fs/4, and turns it into a 1-bit bandpass
sigma-delta stream of 8 bits per core cycle for the 8.5 Gb/s serializer. A capture of the
observation link and an indirect-learning adaptation engine keep the predistorter's gain tables
current, and a register ring node gives the chip's controller access to registers, tables and
captures. The block is implemented flat in ASAP7 at 1.0625 GHz with 14 SRAM macros.

This document is the specification. What is seen at the ports and registers is specified in the
interface specification (Interface). The review of the plan and its findings are kept in the
design review table (Design review).

Data flow
=========

.. list-table::
   :header-rows: 1

   * - stage
     - rate
     - format
     - region
   * - ingress
     - one complex sample every 4 cycles
     - 16-bit I and Q
     - tbl
   * - predistorter
     - one sample every 4 cycles
     - 16-bit I and Q
     - tbl
   * - HB1, HB2
     - x2, x2
     - complex
     - mod
   * - CIC and fs/4 mixer
     - 8 real samples a cycle
     - 12-bit real
     - mod
   * - modulator
     - 8 bits a cycle
     - 1-bit
     - mod
   * - reference capture
     - 1,024 samples of z
     - two samples a 64-bit word
     - cap
   * - feedback capture
     - 1,024 observation samples
     - two samples a 64-bit word
     - cap (read), obs (write)
   * - adaptation
     - 6 complex MACs a sample over ``ADAPT_LANES`` lanes
     - 16-bit tables
     - adp

The chain latencies, in core cycles, are 19 from ``x_valid`` to ``z_valid`` (Tables region,
Predistorter), 13 from ``z_valid`` to the interpolator output (Interpolator) and 43 from the
interpolator output to ``ser_data`` (Modulator).

Size and lane count
===================

The cells of each unit were counted at the first synthesis, with each unit synthesised alone by
the flow's script at the slow corner (``flow/synth.tcl`` with the unit as top, macros as black
boxes and counted as one cell each). The whole design at two lanes gave 85,781 cells in the
flat synthesis of the same script.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - predistorter, six table ports and macros
     - 15,451
   * - ingress
     - 472
   * - interpolator
     - 10,367
   * - modulator
     - 18,549
   * - capture and eight macros
     - 2,762
   * - controller
     - 1,740
   * - ring node
     - 1,098
   * - adaptation at 1, 2 and 3 lanes
     - 28,723, 37,583, 45,959
   * - total at 1, 2 and 3 lanes
     - 79,162, 88,022, 96,398

The planned size is about 48,000 cells. Every lane count lands above it, so
``ADAPT_LANES`` is set to 1, which comes nearest. A complex multiplier of the form used here (four
16-bit products, three pipeline stages) maps to about 8,000 cells, against the plan's estimate of
5,500 for a whole lane. The predistorter, the adaptation lane and the adaptation's energy unit
each hold one, and the two magnitude index units hold about 3,400 cells each. The figure is
within the specification's ceiling of 96,000 cells. At one lane a pass takes 6,302 cycles
(Adaptation, measured pass cycles), within the goal of 6,500 lane-cycles.

Clocks and gating
=================

``clk_core`` enters at the bottom edge just left of the keep-out. A trunk takes it to the die
centre and from there to five legs. Four legs end in the regional clock gates of tbl, mod, cap
and adp, each placed in the middle of its region. The fifth leg ends in a gate of the same cell
whose enable is a flop that ``rst_core_n`` sets asynchronously (``dpd_leg_enable``). It clocks
the controller, the slot-strobe port registers and the core reset synchroniser, which must run
while the other regions are stopped. The gate makes this leg's delay match the other four. A
flop that only a synchronous reset could set would be able to power up at 0 behind its own
closed gate, so the asynchronous set is needed.

The gate enables are registers in the controller, one for each gate and kept apart in
synthesis, that drive the gates with no logic between. All four core gates open and close on
the same edge, so paths between the gated regions are ordinary single-cycle paths, and a
read-modify-write that spans tbl and adp is frozen whole. Every command and completion between
the controller and a gated region is a level request and acknowledge, each held until it is
answered and acted on once. A pulse would be lost when the gates close and repeated when a
stopped region holds it.

Each gate is an ``ICGx2`` behind ``dpd_clock_gate``, with ``test_mode`` on its test enable. The
trunk is balanced so that the four gate outputs arrive within 25 ps of each other, and the trees
below the five legs are balanced against each other so that every flop and macro clock pin of
``clk_core`` sees at most 350 ps of insertion and 80 ps of skew. The SRAM clock pins are taken off
the tree before tree synthesis and joined to their region's register tree afterwards. The trunk
as built, with its measured tap arrivals, is described in Clock trunk.

``clk_obs`` enters at the top edge over the feedback capture and splits at once. The ungated
branch clocks the obs reset synchroniser and the two-flop synchroniser of the obs gate's enable,
whose flops an obs reset sets, so the obs side runs while it is in reset. The gated branch
clocks the feedback capture's write side. ``clk_ring`` clocks the ring node alone.

Slots, guard and drain
======================

The slot timing is specified cycle by cycle in Interface (Slot timing), and the controller's
section derives its two counts. The derivation is restated here.

The guard is 8 cycles. From the cycle of a transmit strobe at the port, the strobe register and
then the gate enables and the swap request take two cycles, the first edge of a stopped region
comes one cycle later, and the table block needs one input register and up to four cycles to
reach the next sample boundary before the swapped role is in force.

The drain is 192 cycles. After the window falls the last accepted sample can wait 8 cycles in
the skid buffer and 5 more for its slot, the predistorter takes 19 cycles and needs two more
samples (8 cycles) before its memory taps hold zeros, the interpolator's filters hold zeros 69
cycles after their last non-zero input, and the modulator's block schedule and output assembly
take 48 cycles. That sums to 157 cycles, and the remaining 35 cycles are margin for later
pipeline changes.

Resets
======

Each domain has its own reset with a synchroniser (asynchronous assertion, release after two
edges of its clock). Every other register uses a synchronous reset, because ASAP7's scan flops
have none. What a reset of one domain alone does to the other two, and the minimum length of
each reset, are specified in Interface (Resets). In short:

- ``rst_core_n`` must cover two ``clk_core`` edges. It opens every core gate, forces ``bb_ready``
  low at once, abandons a capture in progress and makes the ring node answer an access with an
  error after its time-out.
- ``rst_obs_n`` must cover two ``clk_obs`` edges. It opens the obs gate, cancels a feedback
  capture, and the core abandons the capture when no acknowledge comes within its bound.
- ``rst_ring_n`` must cover two ``clk_ring`` edges. The ring node drops its input, waits for a gap,
  and the core end drops its acknowledge by itself once the request is low.

After its own reset each receiving side of a crossing treats a request that is already high as
stale and starts nothing until it has seen it low.

Adaptation schedule
===================

The pass runs over samples 3 to 1,022, so that every tap at every lag of the search reads a
captured sample. It needs six complex MACs a sample, so on L lanes a sample takes 6/L cycles and
the pass 6,120/L cycles plus the lag search and the pipeline fill. Against the goal of 6,500
lane-cycles that leaves 126, 190 and 380 cycles for search and fill at three, two and one lanes.
The measured figures are 115, 150 and 188 cycles (Adaptation, measured pass cycles). The
shadow copy gives every slot to the pass, so at three lanes its port is busy in every cycle, and
only the active copy reserves the predistorter's slot.

The order after a swap is fixed: the shadow tables are refreshed from the active ones, then the
capture runs, then the pass. The refresh (348 cycles) runs during the capture's first 256
samples, so it adds nothing to the pass. A capture is never started while an update waits for its
swap.

Modulator block and overlap
===========================

A block is 32 kept samples and 8 overlap samples, 40 cycles on one sub-modulator, and a new
block starts every 4 cycles, so ten sub-modulators keep up with 8 samples a cycle. The loop is
the bandpass form of a second-order loop, noise transfer function (1 + z^-2)^2, with its states
saturating at 14 bits.

The modelled in-band SQNR (``python3 model/sqnr.py``, band fs/4 plus and minus 100 MHz, tone at
fs/4 + 23 MHz, 65,536-point FFT) is:

.. list-table::
   :header-rows: 1

   * - tone level
     - serial loop
     - block-parallel, 32 + 8
   * - 0 dBFS
     - 46.7 dB
     - 19.3 dB
   * - -6 dBFS
     - 44.3 dB
     - 13.4 dB
   * - -20 dBFS
     - 31.0 dB
     - -0.2 dB

The block-parallel noise floor sits about 19 dB below a full-scale tone at every level. Each block
starts from a state left by a block 320 samples earlier, and a loop whose noise zeros lie exactly
at fs/4 never forgets its starting state, so the 8 overlap samples cannot settle it. Scratch runs
of the same model showed no gain from longer overlap and about 3 dB for each doubling of the
block length. This is a property of the block-parallel architecture as planned, not of this
implementation, and it stands as an open finding (S5 in Design review). Changing the block or
the loop structure is an architecture change that needs its own review.

Floorplan
=========

The die is a rectangle of width 1.6 times its height. The keep-out takes the bottom-right corner,
25% of the width by 30% of the height, with no cells, no M1 to M7 routing and no straps. The
outline is set by 52% starting utilisation, counted as the cell area of the scan-inserted netlist
plus 4,675 um² of macros, over the core area less the keep-out. The flow computes the outline
from the synthesised netlist (``flow/floorplan.tcl``), taking the smallest whole number of rows
whose outline stays at or below 52%, with the core inset by 2.16 um on every side.

The RTL is frozen at e6ad7fb (one adaptation lane), and the outline below is fixed with it. In the
frozen netlist the scan-inserted cells take 10,663 um² (runs: Placement at one lane). The die is
231.552 x 144.720 um (33,510 um²), the core 227.232 x 140.400 um, and the keep-out spans x from
173.664 um to the die edge and y from 0 to 43.470 um, which leaves 29,601 um² of core outside it.
That gives 51.81% starting utilisation. A later RTL change needs a reason from a report, a review
or a failing test, and moves the outline only through this computation.

Three RTL changes came after the freeze for 1.0, each with its reason.

- ``dpd_adapt_control``: a clear of ``adapt_enable`` discards the capture and any update not yet
  swapped in (review finding S7, a pass could train on an old capture).
- ``dpd_ring_output``: busy and error responses queue four deep in request order (review finding
  S8, a second immediate response was dropped).
- ``dpd_capture``: the feedback write enables are decoded into a vector before the macro loop,
  with the same function, because Icarus 13 rejects the comparison against the genvar and the
  four-state reset simulation had to compile an edited copy.

A generic Yosys synthesis of the three modules alone counts 14, 119 and -1 cells more than at
the freeze. That is well below one row of the outline, so the outline stays as frozen.

Release 1.1 added the serializer lane inversion (CTRL bit 2 ``ser_invert``, ID 0xD7D0_0101) as an
ECO on the 1.0 layout, with its RTL change kept as a patch. For release 1.2 that patch is taken
into the RTL, model, testbench and unit tests, which is a fourth change after the freeze. Its
reason is the 1.1 function, which 1.2 implements again from RTL (Interface, Lane inversion). From
1.2 on the floorplan stage keeps the frozen height of 144.720 um rather than recomputing it from
the netlist, so that the outline, the pins and the abstract stay those of 1.1. The stage fails if
a netlist would fill more than 52% of that outline.

The regions follow the data flow. The gain tables sit in the top-left between the predistorter
and the adaptation, in facing pairs across channels that hold the table-port logic. The capture
region takes the top-right under the observation pins, with the four feedback macros in a row and
the four reference macros below them as two facing pairs, beside the adaptation, which reads
both captures once a sample. The interpolator and modulator run along the bottom edge left of the
keep-out and rise above its top edge, with the modulator's output register at the ``ser_data``
pins. The ring node sits at the right edge above the keep-out. The macros are placed R0 or MY and
never rotated, since all their pins lie on one long edge.

The pin orders facing the serializer and the deframer are written in Integration.

Power grid
==========

The grid (``flow/power.tcl``) runs from the cells' M1 and M2 rails up to an M8 and M9 mesh whose
M9 straps are the block's supply pins, so the chip feeds it from above at every strap.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 10.8

The SRAMs' M4 supply pins join the M5 straps that cross them. Taps stand every 25 um along each
row. Vias between M6 and M7 and between M8 and M9 have wider cut pitches (0.078 and 0.114 um) to
meet the cut spacing rules. No strap enters the keep-out. The first row above the keep-out is cut
back to the keep-out's left edge like the rows beside it, because the straps stop at the keep-out
and that row's lower rail would be fed from one end only. In the first routed run (runs:
First routed design and whole sign-off run) that rail dropped 10.3%, and the worst point
elsewhere, under the capture macros, 3.09% with the M7 to M9 pitches at twice the values above.

Scan
====

The flow swaps every flop but the synchronisers, the reset synchronisers and the controller leg's
enable for a scan flop (``SDFH``, which has only an inverted output, so every link inverts) and
stitches 16 chains by location after global placement. Chains 0 to 13 take the ``clk_core`` flops,
chain 14 the ``clk_obs`` flops and chain 15 the ``clk_ring`` flops, so no chain crosses a clock
domain. In the shift mode every clock runs at 10 ns, ``scan_en`` and ``test_mode`` are held high,
the clock gates are open and the resets come straight from their pins. The tester's budget on
``scan_in`` and ``scan_out`` is 2 ns in and out against the chain's own clock.

Timing budget
=============

At SS, 0.63 V and 100 C, a core period of 941 ps less 28 ps of setup uncertainty, about 45 ps of 5%
derate, a scan flop's setup and clock-to-output (about 110 ps) leaves about 750 ps, and the plan
allows about 650 ps of logic a stage after placement. The 16-bit multipliers therefore take three
stages, and the squares and root of the magnitude index six, which costs only latency. An SRAM
read (218 ps typical, 240 ps with its 10% derate) goes straight into a register beside the macro.
The sub-modulator loop has one add on every register-to-register path. Hold uncertainty is 8 ps
at FF. SLVT is held to 35% of the cells, so LVT is the base.

Timing exceptions
-----------------

Every exception of the two modes bounds or removes paths that start or end at an asynchronous port
or cross between the three clocks. The endpoints that each one covers were counted on the routed
database with ``scripts/exception_report.tcl`` (``make exception-report``, one session for each
mode at SS, with the extracted SPEF). A path delay stays in force and the paths that it names are
listed. A hold false path is taken out in turn and the paths that it named are listed, with those
that carry no hold check. A case constant is counted by the endpoints that are timed without it
and not with it. For every endpoint the launch and capture clocks of the worst named path are
compared, and the same-clock column counts those that are equal.

- No exception covers a path that is launched and captured by the same clock. Every covered path
  either starts at a port without an input delay, ends at a port without an output delay, or
  crosses between two of the clocks.
- The hold false paths on the ports cover paths that have no hold check in OpenSTA even without
  them, because these ports carry no input or output delay in their mode. They remove nothing in
  this timer.
- The functional mode's reset bound also ends at pins where the ``test_mode`` constant stops the
  path, which the timer lists as internal endpoints.
- In the shift mode, the ``test_mode`` constant stops OpenSTA from passing the clock through the
  gates, which would leave 22,208 endpoints untimed, 22,194 of them inside one clock. The
  constant is a mode setting and not a path exception. The flow's shift sessions and these counts
  take it off, since the gates are open in that mode, and sign-off times those registers with it
  in place.

In all, 147 endpoints in the functional mode and 2,657 in the shift mode are covered by a path
exception at SS. Sign-off counts 5,748 excepted endpoints of 50,083 timed ones over both modes and
its corners (runs: Closure run). Most of the shift figure is the reset bound, because in that mode the resets come
straight from the pins to the synchronous reset logic of every region.

.. list-table:: Exceptions of the functional mode, SS, closure database
   :header-rows: 1

   * - mode
     - exception
     - endpoints
     - same clock
     - reason
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 0
     - 0
     - The scan flops take D.
   * - func
     - ``set_case_analysis 0 [get_ports test_mode]``
     - 0
     - 0
     - Clock gates follow their enables and resets come through the synchronisers.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]``
     - 10
     - 0
     - Each reset input asserts asynchronously and is released through its own synchroniser, so it is bounded to one core period and has no hold check.
   * - func
     - ``set_false_path -hold -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]``
     - 10
     - 0
     - Asynchronous reset input, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_ports {scan_in[*]}]``
     - 16
     - 0
     - The scan inputs are held static and the scan outputs are not read while scan_en is low, so they are bounded like asynchronous ports.
   * - func
     - ``set_false_path -hold -from [get_ports {scan_in[*]}]``
     - 16
     - 0
     - Static scan input, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -to [get_ports {scan_out[*]}]``
     - 16
     - 0
     - Scan output not read in this mode, bounded like an asynchronous output.
   * - func
     - ``set_false_path -hold -to [get_ports {scan_out[*]}]``
     - 16
     - 0
     - Scan output not read in this mode, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_obs]``
     - 18
     - 0
     - clk_core, clk_obs and clk_ring are asynchronous. Each crossing enters a two-flop synchroniser or is data held stable behind one, so its delay is bounded to one core period and it has no hold check.
   * - func
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]``
     - 18
     - 0
     - Asynchronous crossing to the observation side, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]``
     - 2
     - 0
     - Asynchronous crossing from the observation side, bounded to one core period.
   * - func
     - ``set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]``
     - 2
     - 0
     - Asynchronous crossing from the observation side, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]``
     - 35
     - 0
     - Asynchronous crossing to the ring node, bounded to one core period.
   * - func
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]``
     - 35
     - 0
     - Asynchronous crossing to the ring node, no hold check.
   * - func
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]``
     - 50
     - 0
     - Asynchronous crossing from the ring node, bounded to one core period.
   * - func
     - ``set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]``
     - 50
     - 0
     - Asynchronous crossing from the ring node, no hold check.

.. list-table:: Exceptions of the shift mode, SS, closure database
   :header-rows: 1

   * - mode
     - exception
     - endpoints
     - same clock
     - reason
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - 0
     - 0
     - The scan flops take SI.
   * - shift
     - ``set_case_analysis 1 [get_ports test_mode]``
     - 22208
     - 22194
     - Clock gates are held open and resets come straight from the pins.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from $functional_inputs``
     - 281
     - 0
     - While the chains shift, the functional inputs are held and the functional outputs are not read, so each is bounded like an asynchronous port.
   * - shift
     - ``set_false_path -hold -from $functional_inputs``
     - 281
     - 0
     - Held functional input, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -to $functional_outputs``
     - 18
     - 0
     - Unread functional output, bounded like an asynchronous output.
   * - shift
     - ``set_false_path -hold -to $functional_outputs``
     - 18
     - 0
     - Unread functional output, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]``
     - 2323
     - 0
     - Each reset input asserts asynchronously and is released through its own synchroniser, so it is bounded to one core period and has no hold check.
   * - shift
     - ``set_false_path -hold -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]``
     - 2323
     - 0
     - Asynchronous reset input, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_obs]``
     - 18
     - 0
     - clk_core, clk_obs and clk_ring are asynchronous. Each crossing enters a two-flop synchroniser or is data held stable behind one, so its delay is bounded to one core period and it has no hold check.
   * - shift
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]``
     - 18
     - 0
     - Asynchronous crossing to the observation side, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]``
     - 2
     - 0
     - Asynchronous crossing from the observation side, bounded to one core period.
   * - shift
     - ``set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]``
     - 2
     - 0
     - Asynchronous crossing from the observation side, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]``
     - 35
     - 0
     - Asynchronous crossing to the ring node, bounded to one core period.
   * - shift
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]``
     - 35
     - 0
     - Asynchronous crossing to the ring node, no hold check.
   * - shift
     - ``set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]``
     - 50
     - 0
     - Asynchronous crossing from the ring node, bounded to one core period.
   * - shift
     - ``set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]``
     - 50
     - 0
     - Asynchronous crossing from the ring node, no hold check.

Hold buffers
------------

The final database of the closure run (runs: Closure run) holds 6,010 hold buffers (``hold<N>``)
from the flow's hold repairs. Each is classified by the endpoints that it serves, traced forward
through the buffers and any logic below it, with ``scripts/hold_buffers.py`` (``make hold-buffers``). The
crossings are the first stages of the ``dpd_sync`` and ``dpd_reset_sync`` flops. 1,261 buffers reach
their endpoints through logic.

.. list-table:: Hold buffers by the endpoints that they serve, closure database
   :header-rows: 1

   * - endpoint class
     - buffers
   * - SRAM macro inputs
     - 929
   * - scan inputs
     - 4,256
   * - output ports
     - 0
   * - crossings
     - 0
   * - other flop inputs
     - 325
   * - more than one class
     - 500
   * - all
     - 6,010

Most of the buffers pad the scan links. The SI checks of the scan flops are timed in the
functional mode too, since the ``scan_en`` constant removes no check (table above), and a link
from one flop's QN to the next SI has almost no delay. No buffer serves a crossing, since the crossings carry no hold check.

Units
=====

.. include:: units/tables.rst

.. include:: units/interpolator.rst

.. include:: units/modulator.rst

.. include:: units/capture.rst

.. include:: units/adaptation.rst

.. include:: units/controller.rst

.. include:: units/ring.rst

Verification
============

The bit-exact reference model is the Python under ``model/``, one file for each unit and
``model/dpd_tx_model.py`` for the chain. The self-checking top-level testbench (``tb/``) is
written from this specification and checks ``ser_data`` bit for bit against vectors from the
model (``tests/cases/``), and the adaptation pass against its own reference of the pass
arithmetic, from captures and tables read back over the ring. Each unit also has a unit test
(``tests/units/NAME/run.sh``) against its model. The runs and what each covers are listed in the
README.
