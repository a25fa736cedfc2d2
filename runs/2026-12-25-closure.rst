Closure run
===========

Commit: 2d08797. The RTL took the three changes after freeze (findings S7 and S8, and the
feedback write enables decoded before the macro loop), so the whole flow ran again from synthesis.
The margins that the final sign-off run of c6c8cdc left thin were fixed in the clock stage and
the ECO stages, and ``make signoff SIGNOFF_FLAGS=--record`` ran in the project's own checkout and
then, unchanged, in a fresh clone with build/ linked to an empty folder (runs: Clean make signoff).
Both gave the same databases: the placed database is byte for byte equal, and the routed SPEF
differs only in its date line. The figures below are those of the first of the two.

What changed and why
--------------------

- Clock leaves. The tree builder left some clusters of 30 sinks over 70 to 80 um, whose clock pins
  read 64 to 71 ps at SS once routed, and the ECO split six leaves. On c6c8cdc the routed leaves
  read up to 1.28 times their placement estimate at SS, so the clock stage now builds every leaf to
  45 ps on the estimate (58 ps / 1.28). 28 leaves took the next size up and 6 were split. The ECO
  split none.
- ``clk_obs`` skew. The stage padded the four ungated synchroniser flops one buffer at a time, but
  measured each step on the wire estimates from before the new buffer. The second step read as
  negative and the padding stopped after one buffer, so the ungated branch arrived at 79 ps against
  the gated branch's 141 ps mean already at placement, not only on routed wires. The step is now
  measured after the wires are estimated again: six pads took the branch to 143.2 ps against a
  mean of 138.1 ps.
- ``clk_ring`` root. The port drove about 110 um of wire to the root buffer of its tree. The tree
  now hangs from a BUFx12f entry buffer at the port. The tree builder moved that buffer to the root
  of the tree, so the stage puts it back at the port afterwards.
- Hold. The ECO stages repair hold to 10 ps wherever the routed design reads under 8 ps, so that
  sign-off keeps at least 6 ps beyond the 8 ps uncertainty at FF for flat timing in the chip. The
  repair times the design on placement estimates, which read the read enable of a feedback
  register file at 10.5 ps where the routed wires give 1.8 ps. The stage therefore looks for the
  endpoints under the goal on the routed wires and puts BUFx2 buffers in front of them: two took
  that pin to 14.3 ps.
- ECO routing. In the first attempts the router stopped on the scan enable pin of a flop that the
  round had not touched (``[ERROR DRT-1231] Pin sample_phase\[1\]$_SDFF_PN0_/SE does not have
  access point``), with existing cells free to move and again with them held in place. A retry in
  the same session left 25 violations that 64 iterations did not clear. The stage now records such
  a pin and make runs it once more, with every net of the cells within 2 um of the pin routed
  anew: 216 nets, no violation. Only added and resized cells move in the ECO's legalisation.

::

   leaves after repair: 440 leaves, worst clock-pin slew 48.5 ps at SS
   clk_obs ungated: mean 44.0 ps, now 143.2 against 138.1, 6 pad buffers
   eco: u_capture.g_fb_ram[0].u_ram.u_ram/ren_in hold 14.3 ps after 2 buffers
   eco: nets of the cells around sample_phase\[1\]$_SDFF_PN0_/SE routed again for its access
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS dpd_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

Before is the final sign-off run of c6c8cdc (runs: Final sign-off run), after is this run. Slack
figures are sign-off's, clock figures are the project's clock report on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before, SS
     - before, FF
     - after, SS
     - after, FF
   * - worst clock-pin slew at the sinks after the tree (placement estimate, ps)
     - 80.9
     - -
     - 48.5
     - -
   * - worst clock-pin slew at the sinks, routed (ps)
     - 64 to 71 before the ECO, 56.9 after it
     - -
     - 49.1
     - 42.9
   * - leaf buffers, and leaves split by the ECO
     - 433, 6
     - -
     - 442, 0
     - -
   * - clock-pin slew at TT (sign-off, ps)
     - 54.5
     - -
     - 44.8
     - -
   * - ``clk_obs`` skew (ps)
     - 75.3
     - 56.5
     - 25.0
     - 23.7
   * - ``clk_obs`` ungated branch against gated mean (ps)
     - 67.5 to 69.4 against 127.7
     - 42.4 to 44.4
     - 135.1 to 135.5 against 123.0
     - 82.8 to 83.2 against 82.1
   * - slew at the first ``clk_ring`` buffer's input (ps)
     - 192.5 (root buffer)
     - 152.5
     - 127.6 (root buffer, after the entry buffer)
     - 125.2
   * - hold, func (ps)
     - +26.7
     - +5.4
     - +26.0
     - +10.5
   * - hold, shift (ps)
     - +8.9
     - +5.4
     - +26.0
     - +7.9
   * - setup, func and shift (ps)
     - +23.0, +124.4
     - -
     - +28.0, +155.4
     - -
   * - ``clk_core`` insertion and skew (ps)
     - 294.1, 58.5
     - 197.8, 41.1
     - 290.5, 50.3
     - 196.6, 37.8
   * - regional gate output spread (ps)
     - 6.1
     - 11.6
     - 4.2
     - 8.8
   * - hold buffers after the tree, in shift-mode repair, in the ECO
     - 5,705, 225, 41
     - -
     - 4,395, 225, 16
     - -
   * - placed cells, cell area (um²)
     - 86,698, 12,066
     - -
     - 86,494, 12,064
     - -
   * - workload power at SS (mW), worst static drop
     - 105.3, 1.52%
     - -
     - 105.4, 1.52%
     - -

Worst paths
-----------

Setup, functional mode, SS (sign-off's report):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - unit
     - slack (ps)
   * - ``u_interpolator.u_cic_first_q.x_ext[16]$_SDFF_PN0_``
     - ``u_interpolator.first_q[35]$_SDFF_PN0_``
     - u_interpolator
     - +28.0
   * - ``u_adaptation.g_lane[0].u_lane.operand_b[19]$_DFFE_PP_``
     - ``u_adaptation.g_lane[0].u_lane.u_cmul.qi[14]$_DFF_P_``
     - u_adaptation
     - +28.8
   * - ``u_adaptation.forward_q[0]$_DFF_P_``
     - ``u_adaptation.u_lag_search.correlation[0][43]$_SDFFCE_PN0P_``
     - u_adaptation
     - +29.0
   * - ``u_interpolator.second_i[66]$_SDFF_PN0_``
     - ``u_interpolator.u_cic_last_i.rounded_reg[2][11]$_SDFF_PN0_``
     - u_interpolator
     - +29.2
   * - ``u_interpolator.second_i[3]$_SDFF_PN0_``
     - ``u_interpolator.u_cic_last_i.rounded_reg[2][12]$_SDFF_PN0_``
     - u_interpolator
     - +31.4

Hold, functional mode, FF:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - unit
     - slack (ps)
   * - ``u_predistorter.product_i[5]$_DFF_P_``
     - ``u_modulator.g_unit[0].u_submodulator.group_data[1]$_DFF_P_``
     - u_modulator
     - +10.5
   * - ``u_adaptation.u_lag_search.u_ref_high.abs_q[13]$_DFF_P_``
     - ``u_adaptation.u_lag_search.u_ref_high.larger[13]$_DFF_P_``
     - u_adaptation
     - +10.7
   * - ``u_interpolator.first_q[3]$_SDFF_PN0_``
     - ``u_interpolator.first_q[20]$_SDFF_PN0_``
     - u_interpolator
     - +10.7
   * - ``u_interpolator.u_hb1.pair[0][52]$_DFF_P_``
     - ``u_interpolator.u_hb1.line[4][0]$_SDFFCE_PN0P_``
     - u_interpolator
     - +10.7
   * - ``u_capture.fb_write_data[16]$_DFFE_PP_``
     - ``u_capture.g_fb_ram[2].u_ram.u_ram``
     - u_capture
     - +10.9

Hold, shift mode, FF:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - unit
     - slack (ps)
   * - ``scan_in[14]``
     - ``u_capture.u_fb_capture.delay[5]$_SDFFE_PN0P_``
     - u_capture
     - +7.9
   * - ``u_predistorter.product_i[5]$_DFF_P_``
     - ``u_modulator.g_unit[0].u_submodulator.group_data[1]$_DFF_P_``
     - u_modulator
     - +10.5
   * - ``u_interpolator.first_q[3]$_SDFF_PN0_``
     - ``u_interpolator.first_q[20]$_SDFF_PN0_``
     - u_interpolator
     - +10.7
   * - ``u_interpolator.u_hb1.pair[0][52]$_DFF_P_``
     - ``u_interpolator.u_hb1.line[4][0]$_SDFFCE_PN0P_``
     - u_interpolator
     - +10.7
   * - ``u_adaptation.u_lag_search.u_ref_high.abs_q[13]$_DFF_P_``
     - ``u_adaptation.u_lag_search.u_ref_high.larger[13]$_DFF_P_``
     - u_adaptation
     - +10.9

The tables come from ``python3 scripts/worst_paths.py 5`` on sign-off's setup and hold reports.

Hold buffers by endpoint class
------------------------------

``make hold-buffers`` on the final database counts the buffers named ``hold<N>`` by the endpoints
that they serve. Before, on c6c8cdc, the same count gave 5,978: 863 SRAM inputs, 4,247 scan
inputs, 337 other flop inputs and 531 serving more than one class. The tree stage's repair reported
4,395 insertions in this run (RSZ-0032), against 5,705 in the run of c6c8cdc.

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

The scan inputs take most of the hold buffers, not the SRAM inputs: the SI pins of the scan
flops keep their hold checks in the functional mode too, and the chains link neighbouring flops
on different leaves. The trial of the platform's delay cells for the SRAM inputs was therefore
not made.

What failed or went unchecked
-----------------------------

- Three ECO attempts failed before the one above (DRT-1231 twice, then a hold endpoint that the
  repair read on placement estimates). Their logs were overwritten.
- The ``clk_ring`` port now drives only the entry buffer, but the entry buffer drives the same
  110 um of wire to the root buffer, whose input still sees 127.6 ps at SS. A repeater on that
  wire was not tried.
- The ``make signoff`` of this commit failed its view check, because the text views of this
  database were not yet committed; they were committed next (runs: Clean make signoff).
- The hold margin left for flat timing in the chip rests on the 4 to 6 ps that the sign-off notes
  give for another block. The block was not timed flat in a top.
