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
Predistorter), 13 from ``z_valid`` to the interpolator output (Interpolator) and 44 from the
interpolator output to ``ser_data`` (Modulator), each from the cycle in which a value is present
to the cycle in which its result is present: 76 cycles from ``x_valid`` to the first byte on
``ser_data``.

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

Release 1.2 replaces the four-product multiplier (about 7,900 cells alone) with a three-product
Booth form (about 5,100), puts a dedicated squarer in the energy unit and both index units, and
drops the stored triple of the lag multipliers. With the clock gates below, the flat synthesis
gives 63,729 cells against 76,242 for the same function (Release 1.2).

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

A fifth change, in 1.2, declares two register arrays without an unpacked dimension: the
modulator's ``slot`` buffer in ``dpd_submodulator`` is packed, and ``active_flight`` in
``dpd_adaptation`` is one 9-bit vector (Icarus rejected a packed two-dimensional select in the
four-state reset simulation). The function is the same. Read
as unpacked arrays they became memories in synthesis, which widened them into rows of four words
whose flops took the names of other RTL registers (``slot[1][3]`` held the RTL's ``slot[4][3]``),
and the sign-off RTL comparison of the first routed 1.2 database failed on 1,264 registers (runs:
First routed builds of release 1.2).

With the arrays packed it still failed on 232 registers, all after registers that synthesis had
merged with another of equal next state (a valid flag with the request register beside it, the top
slot of nine modulator units, a state bit after FSM recoding with the register that equals it).
1.1 had the same merges and passed with every compare point proved; 1.2's restructured multipliers
leave some points to random cycles, and there the merged copies fail. The synthesis script
therefore runs the steps of Yosys's synth with ``opt_merge -keepdc`` in every opt, so that the
netlist keeps the RTL's registers one for one, for about 560 more cells after synthesis. This is a
flow change; the RTL is unchanged (runs: Register merges and the RTL comparison).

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

The flow swaps every flop for a scan flop (``SDFH``, which has only an inverted output, so every
link inverts) but the synchronisers, the reset synchronisers and the controller leg's enable,
except the ring request synchroniser, which has no reset and is scanned. It stitches 16 chains by
location after global placement. Chains 0 to 13 take the ``clk_core`` flops,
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

Release 1.2
===========

Release 1.2 implements 1.1's function and register map again from RTL with less area and power.
The outline, pins and pin order stay those of 1.1, so the abstract is the same and the chip keeps its
floorplan. The starting point is the breakdown of the 1.1 database at SS over the workload
activity (runs: Baseline of release 1.1). Flops draw 16.9 of the 31.2 mW of standard-cell power,
most of it at their clock pins, and the clock network 6.6 mW. The three complex multipliers hold
21% of the placed cells, and 6,012 hold buffers (4,256 on scan inputs) 7%.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - hold buffers, all classes
     - 6,010
     - 1,500 or fewer
   * - hold buffers on scan inputs
     - 4,256
     - 400 or fewer
   * - cells after synthesis
     - 76,228
     - 72,000 or fewer
   * - placed cells
     - 86,513
     - 79,000 or fewer
   * - standard-cell area
     - 12,067 um²
     - 11,200 um² or less
   * - standard-cell power at full load, SS, workload activity
     - 31.21 mW
     - 28.1 mW or less

Every other figure holds as in 1.1: sign-off in both modes at every corner, setup at SS no worse
than +28.0 ps, hold at least 6 ps beyond the uncertainty at FF in both modes, ``clk_core``
insertion 350 ps or less and skew 80 ps or less over every flop and macro pin (local gates
included), regional gate outputs within 25 ps, receive-slot power 15% of full load or less, SLVT
35% or less, IR drop 3% or less, and a LEF equal byte for byte to 1.1's.

Complex products and squares
----------------------------

The predistorter's and the adaptation lane's ``dpd_cmul`` form the product
(a_i + j a_q)(b_i + j b_q) from three real products instead of four:

- k1 = b_i (a_i + a_q), k2 = a_i (b_q - b_i), k3 = a_q (b_i + b_q)
- p_i = k1 - k3 = a_i b_i - a_q b_q, p_q = k1 + k2 = a_i b_q + a_q b_i

The three pre-sums take 17 bits. Each product has a 16-bit Booth-coded multiplier and a 17-bit
multiplicand and stays within 2^31 in magnitude, so 33 bits hold it, and the outputs keep their 33
bits. The worst case is every operand at -32768: k1 = k3 = 2^31 and k2 = 0, which gives p_i = 0 and
p_q = 2^31. The latency stays three cycles:

- stage 1 registers the three pre-sums and the radix-4 Booth digits of b_i, a_i and a_q
- stage 2 registers each product as a high part (bits 16 and up) and a low part, summed apart to
  keep the carry chains short
- stage 3 registers p_i and p_q from the four parts of two products

The energy unit's sum of squares of the error, a² + b², moves from a ``dpd_cmul`` with half its outputs
unused to ``dpd_square_sum``. A square needs only the cross products above its diagonal, at twice
their weight. Each operand is folded to 15 bits by its sign (y = x XOR s, so x² = y² + s(2y + 1)),
so -32768 needs no 17th bit, and the result is at most 2^31 in 32 bits. It keeps the three stages:
fold, the two squares as high and low parts, and the sum.

Both are bit-exact against the model for every operand, which the unit tests check at the extreme
operands (-32768 and 32767 in every position) and on random operands, and the locked testbench
checks on the chain.

Register bank clock gates
-------------------------

Release 1.2 stops the clock of register banks that load rarely. A bank is a group of registers in
one unit that load under one enable. Its enable drives a ``dpd_clock_gate`` (an ``ICGx2``) whose
output clocks the bank, and the registers lose their recirculating multiplexer. The gates sit below
the regional gates of tbl, cap and adp and below the controller leg's gate, so a stopped region
stops its local gates too. Each gate is named ``u_gate_<bank>`` and its output ``clk_<bank>``.

We gate a bank when it holds 16 bits or more, its enable is a register or at most four levels of
logic from registers of the same regional clock, and it loads in a small part of the cycles. An
enable never depends on a register that its own gate clocks, so no gate can lock itself closed.

The enable of each gate covers every condition under which the bank's registers are assigned. While
it is low the registers hold, exactly as behind their multiplexer, so the function is unchanged. Where
a bank has several load conditions, the gate takes their OR and the inner conditions stay as
multiplexers. A bank with a synchronous reset adds the inverted reset to its enable, so the reset
reaches it while the regions are held open.

Banks
~~~~~

The duty is the share of cycles in which the enable is high over the power window of the
``workload`` run (10,597 to 22,347 ns, 12,484 cycles), counted at each gate on the RTL. The pass runs
in about half of that window, so an enable of one window phase is high in 8.2% of the cycles. Bits
are the flops on each gate after synthesis at one lane. The saving assumes 1.05 uW of clock-pin
power for each flop (the baseline's figure for a flop that never toggles) and 0.3 uW of leaf clock
net, both scaled by one less the duty, and charges 2 uW for each gate (the regional ``ICGx2`` draws
1.7 uW internal and 0.2 uW leakage in the baseline).

.. list-table:: Gated banks, adaptation (``clk_adp``)
   :header-rows: 1

   * - bank
     - registers
     - bits
     - enable
     - source
     - duty
     - saving (mW)
   * - feedback history
     - ``y_history``
     - 192
     - ``phase_hit`` of the feedback offset
     - phase counter and ``pass_run``, two levels
     - 8.2%
     - 0.236
   * - index history
     - ``index_history``
     - 48
     - ``phase_hit`` of the index offset
     - two levels
     - 8.2%
     - 0.057
   * - early gains, one bank a tap
     - ``active_early``
     - 3 x 32
     - ``phase_hit`` and ``active_flight[m][2]``
     - three levels
     - 4.1% to 8.2%
     - 0.115
   * - gains
     - ``gain``
     - 96
     - ``phase_hit`` of the gain offset
     - two levels
     - 8.2%
     - 0.117
   * - held products, taps 0 and 1
     - ``held_i``, ``held_q``
     - 2 x 66
     - ``phase_hit`` of each product
     - two levels
     - 8.2%
     - 0.160
   * - estimate sums
     - ``sum_i``, ``sum_q``
     - 42
     - ``phase_hit`` of the sum offset
     - two levels
     - 8.2%
     - 0.050
   * - estimate
     - ``estimate_i``, ``estimate_q``
     - 32
     - ``phase_hit`` of the estimate offset
     - two levels
     - 8.2%
     - 0.038
   * - reference sample
     - ``z_sample``
     - 32
     - ``pass_run`` and ``ref_valid[3]``
     - one level
     - 8.2%
     - 0.038
   * - error
     - ``error``
     - 32
     - ``phase_hit`` of the error offset
     - two levels
     - 8.2%
     - 0.038
   * - refresh counters
     - ``refresh_read_count``, ``refresh_write_count``
     - 54
     - ``refresh_start`` or ``refresh_run``
     - four levels
     - 2.8%
     - 0.069
   * - rounded products, one bank a tap
     - ``rounded_i``, ``rounded_q`` in ``dpd_shadow_rmw``
     - 3 x 36
     - ``round_load``
     - two levels
     - 8.2%
     - 0.129
   * - shifted deltas and entries, one bank a tap
     - ``delta_i``, ``delta_q``, ``entry`` in ``dpd_shadow_rmw``
     - 3 x 66
     - ``shift_load``
     - two levels
     - 8.2%
     - 0.240
   * - shadow write data, one bank a tap
     - ``wdata`` in ``dpd_shadow_rmw``
     - 3 x 32
     - ``refresh_load`` or ``update_load``
     - three levels
     - 10.3%
     - 0.111
   * - lane operands
     - ``operand_a``, ``operand_b`` in ``dpd_adapt_lane``
     - 64
     - ``lane_lag`` or ``pass_run``
     - one level
     - 50.3%
     - 0.041
   * - lag accumulators
     - ``correlation``, ``energy`` in ``dpd_lag_search``
     - 132
     - ``start`` or any ``sum_enables``
     - four levels
     - 0.8%
     - 0.175

.. list-table:: Gated banks, predistorter and tables (``clk_tbl``)
   :header-rows: 1

   * - bank
     - registers
     - bits
     - enable
     - source
     - duty
     - saving (mW)
   * - sample history
     - ``history``
     - 192
     - ``x_valid``
     - ``sample_phase`` of the ingress, one level
     - 25%
     - 0.192
   * - table indices
     - ``index_0`` to ``index_2``
     - 24
     - ``phase_2``
     - one level
     - 25%
     - 0.022
   * - output sample
     - ``z_i``, ``z_q``
     - 32
     - ``phase_2``
     - one level
     - 25%
     - 0.030
   * - read data, one bank a table
     - ``rdata`` in ``dpd_table_port``
     - 6 x 32
     - ``read_done``, a new register set by a read at the macro
     - register
     - 8.2% shadow, 35.3% active
     - 0.192
   * - write data, one bank a table
     - ``wdata_q`` in ``dpd_table_port``
     - 6 x 32
     - ``write`` of the request select
     - four levels
     - 10.2% shadow, 0% active
     - 0.234
   * - ring read data
     - ``ring_tbl_rdata`` in ``dpd_table_ring``
     - 32
     - ring read complete
     - two levels
     - under 0.1%
     - 0.041

.. list-table:: Gated banks, capture (``clk_cap``) and controller (``clk_ctl``)
   :header-rows: 1

   * - bank
     - registers
     - bits
     - enable
     - source
     - duty
     - saving (mW)
   * - reference read data
     - ``rdata`` of ``u_ref_port``
     - 64
     - ``read_done``
     - register
     - 9.0%
     - 0.077
   * - feedback read data
     - ``rdata`` of ``u_fb_port``
     - 64
     - ``read_done``
     - register
     - 9.1%
     - 0.077
   * - even sample
     - ``even_sample`` in ``dpd_ref_capture``
     - 32
     - ``take`` and not ``count[0]``
     - two levels
     - 4.1%
     - 0.039
   * - odd sample and word address
     - ``odd_sample``, ``write_addr`` in ``dpd_ref_capture``
     - 41
     - ``take`` and ``count[0]``
     - two levels
     - 4.1%
     - 0.051
   * - ring read data
     - ``ring_cap_rdata`` in ``dpd_capture_ring``
     - 32
     - ``data_ready``
     - register
     - under 0.1%
     - 0.041
   * - ring access
     - ``access_we``, ``access_addr``, ``access_wdata``
     - 49
     - ``access_take``
     - two levels
     - 0.6%
     - 0.064
   * - ring response
     - ``cr_status``, ``cr_rdata``
     - 34
     - decode, table or capture completion
     - three levels
     - 0.6%
     - 0.044
   * - pass results
     - ``pass_count``, ``last_lag``, ``last_error``
     - 43
     - ``pass_finish`` or reset
     - two levels
     - under 0.1%
     - 0.056
   * - swap count
     - ``swap_count``
     - 16
     - ``swap_finish`` or reset
     - three levels
     - under 0.1%
     - 0.020
   * - abandon count
     - ``abandon_count``
     - 16
     - ``capture_abandon`` or reset
     - three levels
     - under 0.1%
     - 0.020

In all, 50 gates clock 2,409 flops, and the estimate is 2.8 mW at SS full load: 1.61 mW in the
adaptation, 0.71 mW in the predistorter and tables, 0.29 mW in the capture and 0.20 mW in the
controller. The settings (CTRL and LOOP_DELAY, 23 bits) stay ungated, because a gate ahead of
``ser_invert`` would let an asynchronously asserted core reset miss its first edge and leave the
old polarity on ``ser_data`` one edge longer than Interface allows (review finding T7). The enable multiplexers leave with them, so synthesis gives 2,753 cells and 260 um² less
than without the gates (73,489 cells against 76,242). The table ports add six flops for
``read_done``. The receive-slot figure falls too, since the controller's banks run in every slot.

Two kinds of register had no enable before and get one here. The table port's read register copied
the macro output in every cycle, but the output changes only on the edge of a read, so loading it
one cycle after each read (``read_done``) gives the same value in every cycle. The table port's write
data register only matters in a cycle that writes the macro, so it loads only when ``write`` is high.
Its value in other cycles differs from 1.1, but no output or other register can see it.

Banks left out
~~~~~~~~~~~~~~

- The modulator and interpolator load in most cycles. So do the predistorter's gain, operand and
  sum registers, and its complex multiplier.
- The ring node runs on the 100 MHz ``clk_ring``, where its 233 flops draw 0.03 mW in all.
- The feedback capture's write data (64 bits on ``clk_obs`` at 265.6 MHz) would save about 0.02 mW.
- Banks of fewer than 16 bits, such as ``valid_window``, ``minus_wins_q`` and the capture ports'
  address registers.
- The lag multipliers (``dpd_lag_multiplier``, 2 x about 180 flops, busy only during the lag search),
  the energy unit's operand (32 bits, ``lane_enable``), the magnitude units of the lag search and
  the pipelines of the magnitude index and the complex multipliers. The lag multipliers alone would
  save about 0.48 mW, and these banks together somewhat more. They are not gated in this release.

Scan and test_mode
~~~~~~~~~~~~~~~~~~

``test_mode`` goes from its port into the predistorter, capture, adaptation and controller, and
from there to every submodule that holds a gate. It drives the test enable (SE) of each local gate,
as it does at the regional gates. In scan shift ``test_mode`` is high, so every local gate is open and
every flop of a chain is clocked on each shift edge, whatever its functional enable. The chains
stay within ``clk_core`` (Scan order after the clock tree). In the shift mode's constraints the
``test_mode`` constant stops the clock at the local gates as it does at the regional ones, so the
flow's shift sessions take it off for these gates as well. While ``test_mode`` is high the enables are
not observed through the gates. Only the shift is tested, so nothing is lost against 1.1.

Gating check
~~~~~~~~~~~~

The ICG's setup and hold checks on ENA are timed against its own CLK pin. A local gate's CLK pin
hangs from the regional tree above the leaves, and its bank's flops come one gate delay and one
small tree later, at the same insertion as every other flop. An enable path starts at a leaf flop
and ends at that earlier pin, so it loses this difference, about 100 ps at SS, at setup and gains it
at hold. The difference scales with insertion, so at FF it gives the hold check about 68 ps of
margin before any logic is counted. On the routed 1.2 database (runs: Build of release 1.2 at
6848fe3, 3ea6275's flow) the local gates meet setup at SS by 67.5 ps at the worst, on the
adaptation control's swap gate, whose enable comes through the swap sequence's logic, and by
211.1 ps or more outside the controller. They meet hold at FF by 61.2 ps or more. The regional
gates meet setup by 512.5 ps and hold by 107.3 ps. The regional gates keep their rule
of a register with no logic between: the requirement that gate enables come from the central
controller as one-cycle registered paths is read as the rule of the regional gates, and the local
gates are clock gating below the taps (review finding T12). The gate report must list the local gates apart from the five regional ones, with
their setup and hold slacks at SS and FF, and fail when a start point behind ENA is not a register.

Each local gate adds its delay to its branch. Built as an ordinary sink of the regional tree, a
gate's clock pin would land at leaf arrival and its flops one gate and one leaf level later, over
the 350 ps limit (review finding T1). The clock stage therefore takes the gates' clock pins off the
regional nets before the tree builder runs, as it does the SRAM pins, builds each bank's subtree
first, and joins each gate's clock pin at the point of the regional tree whose arrival is the target
less the gate and subtree delay. No regional root is padded towards a local tree.

Reset and unknown values
~~~~~~~~~~~~~~~~~~~~~~~~

Every enable is qualified by registers that the core reset clears (the pass, refresh, search and
port state, the sample phase, ``read_done`` and the controller's request and acknowledge registers),
so no enable is unknown once the reset has been held for its two edges. A bank whose registers have
a synchronous reset opens for the reset. Banks without a reset hold data that no control output
reads before it is written, as in 1.1. The four-state reset simulation (``make reset-x``) covers
this with the platform's gate model, in which an unknown enable gives an unknown gated clock.

That simulation cannot show a bank whose enable lacks the reset term. Before the reset the enable
is unknown, and the simulator takes the first unknown edge of the gated clock as a clock edge, which
loads the reset values. With the reset term removed from the settings bank it still passed. The
reset term is therefore a review item, and the three gated banks with a synchronous reset (pass
results, swap count and abandon count) carry it. A two-state test from random register contents
covers it (review finding T6).


Scan order after the clock tree
-------------------------------

The chains are stitched by location after placement, as before, and stitched again once the
clock tree is built and before hold repair. A link from one flop's QN to the next flop's SI needs no
padding when the capture clock arrives no later than the launch clock, and in 1.1 about half of
the links joined flops of different leaves, which took 4,256 hold buffers. The new order takes the
leaves depth first from each clock port, the later branch first, so that a chain runs from the
latest arrival down and neighbouring leaves share most of their clock path. Inside a leaf the chain
enters at the earliest flop and leaves at the latest, with the flops between in a short path. The
chains are cut from that order in equal lengths, so they stay 16 (0 to 13 on ``clk_core``, 14 on
``clk_obs``, 15 on ``clk_ring``), one clock domain each, with their ports where they were. Arrivals
are the early ones at FF, where hold is checked. The flops behind a local gate form leaves of their
own below it and are ordered the same way.

Hold repair
-----------

Hold is repaired after the chains are stitched again, with the fewest and smallest cells: a delay
cell where one buffer's delay is not enough. The flow keeps at least 6 ps beyond the 8 ps
uncertainty at FF in both modes, as the integration notes promise. The SRAM inputs (929 buffers in
1.1) are examined at their cause, which is the arrival of the macro clock pins against the
launching flops, the macro model's hold time and the 0.90 and 1.10 derates on the macros.

``clk_ring`` entry
------------------

The entry buffer at the ``clk_ring`` port drove 110 um of wire to the tree's root buffer, with
127.6 ps of slew at SS at the root's input. Repeaters now split that wire every 60 um or less, so
that no pin of the ``clk_ring`` tree sees more than 60 ps at SS.

Power figures
-------------

Standard-cell power at full load is measured as the receive-slot power script measures it: the
final netlist simulated in Verilator over the ``workload`` run, its pin activity in the window from
10,597 to 22,347 ns, the SS libraries and the final SPEF, in OpenSTA. ``make breakdown`` reads the
same activity and sorts every cell's power into groups (clock network, registers, logic, macros,
leakage), units and classes, and its standard-cell sum must equal the script's figure. Macro power
comes from typical-only views that charge a fixed energy on every clock edge, so it is an estimate
and outside the standard-cell figure.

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
