Register merges and the RTL comparison
======================================

The sign-off command's ``rtl`` check failed on the 1.2 database at aacfc97 (runs: Build of release
1.2 at aacfc97). This record is the search for the cause and the synthesis change that answers it.
Each run below is ``signoff run --only rtl`` with its own ``--out``, on a configuration that names
the netlist of the floorplan stage (``2_1_outline.odb``, the synthesised netlist before scan) as the
final database, so that a synthesis variant is judged in about five minutes instead of after a
layout. The configuration was a run-time copy of ``signoff/dpd_tx.toml`` with only ``[files]``
changed, and is not kept.

What the failing check listed
-----------------------------

``points.txt`` of the aacfc97 run held 35 registers that differ, 197 without a partner, 124 lines
naming a register on one side only, and 322 undecided points. The undecided points are the
registers of the restructured multipliers (``u_cmul.k1_high``, ``k1_low``, the squarers'
``a_low`` and ``b_low``, ``forward_i`` and ``forward_q``), which the check leaves to random cycles.
Every register that differs or has no partner lies after a register that synthesis had merged
with another of equal next state:

- ``u_adaptation.fb_valid[0]`` and ``ref_valid[0]`` were kept as ``adp_fb_req`` and
  ``adp_ref_req``; ``fb_valid``, ``ref_valid``, ``front_valid[0]`` and ``z_sample`` (behind the gate
  whose enable reads ``ref_valid[3]``) differ.
- the top slot of modulator units 1 to 9 was kept once (99 RTL registers without a partner); the
  slots and ``u_loop.first_partial`` after them have no partner.
- the controller's ``fb_req`` equals a state bit after FSM recoding and was merged with it;
  ``u_fb_capture.u_sync_request.stage1`` has no partner.
- registers of the interpolator's second CIC stage (``even_reg``, ``s_reg``) were merged; the
  last stage's ``rounded_reg`` and ``s_ext`` have no partner. Ring output registers
  (``ring_out_data``, ``count``, ``read_pointer``) have none either.

Release 1.1 had the same merges (its netlist also holds ``adp_fb_req`` and no ``fb_valid[0]``) and
passed ``rtl`` with every point proved, so no random cycles were needed there. The reading taken
from this is that merged copies are harmless while every point is proved, and break the comparison
once some points rest on random cycles. The runs below test it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - registers (flops)
     - cells after synthesis
     - ``rtl``
   * - exp_a
     - aacfc97's synthesised netlist, RTL of df6f7fd
     - 11,604
     - 63,995
     - FAIL, 233 of 11,716 registers; 325 undecided, 198 unmatched, 35 differ
   * - exp_b
     - ``-keepdc`` on every opt of the synth script
     - 11,767
     - 65,741
     - PASS, 7 of 7 items; 125 of 36,360 points on random cycles
   * - exp_c
     - as exp_b, and no FSM recoding
     - 11,759
     - 65,600
     - PASS, 7 of 7 items; 142 points on random cycles
   * - exp_d
     - only ``opt_merge -keepdc``, the other opt passes as in the stock script
     - 11,716
     - 64,559
     - PASS, 7 of 7 items; 128 of 36,301 points on random cycles

Cell counts are Yosys's ``stat`` of ``1_synth.v``; the sign-off command's own count of the same
netlist differs by a few cells. ``-keepdc`` on every opt also stops opt_dff from folding resets and
enables, which cost about 1,200 cells beyond the merges themselves; exp_d keeps that folding and
keeps exactly the RTL's 11,716 registers.

Excerpts
--------

exp_a::

   FAIL  rtl          5 of 6 items passed, 284 s
           fail registers: 233 of 11716 registers' next states differ from the RTL: u_adaptation.front_valid[0], ...
           note: 117 registers of the RTL have no partner: u_interpolator.u_cic_second_q.even_reg[0][1], ...
           note: 7 registers of the final netlist have no partner: _114008_, _114009_, _114010_, _114011_, ...

exp_d::

   PASS  rtl          7 of 7 items passed, 320 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 128 of 36301 compare points rest on 20000 random cycles
           (u_adaptation.g_lane[0].u_lane.u_cmul.k1_high[10], ...)

Change
------

``flow/synth.tcl`` runs the steps of Yosys's synth script with every opt replaced by
``opt_keep_registers``: Yosys's opt (and opt -fast) with ``opt_merge -keepdc``, which leaves flops
whose initial value is a don't-care apart, and a fixed four rounds in place of the loop until
nothing changes. The synthesised netlist of the checkout build at 8fcd0fe is byte for byte the
netlist of exp_d. The rest of the flow is unchanged. The layout figures of that build are in the
build record of release 1.2.

Not done: the check's own algorithm was not read; the reading above rests on the lists that it
printed and on the four runs.
