Modulator
=========

The modulator turns the interpolator's real 8.5 GS/s stream into the 1-bit stream for the
serializer. It takes eight 12-bit samples a core cycle on u_data and gives eight bits a
cycle on ser_data. A single loop cannot make eight decisions in one 941 ps cycle, so the
stream is cut into blocks of 32 samples, and ten sub-modulators work on ten blocks at once.
Each block is run through a fourth-order bandpass loop together with the eight samples
before it, and the decisions on those eight overlap samples are dropped. The loops run one
sample a cycle and a new block starts every four cycles, so each sub-modulator takes a new
block exactly when it finishes the last one and its loop never stops.

Structure
---------

================  =====  ==============================================================
module            count  function
================  =====  ==============================================================
dpd_modulator     1      input register, rotation phase counter, the ten units
dpd_submodulator  10     input buffer, loop and 32-bit output register of one unit
dpd_mod_loop      10     the bandpass loop, all of its registers in one place
dpd_mod_output    1      byte selection and the ser_data port register
================  =====  ==============================================================

Ports
-----

==========  ===  =====  =======  ===========================================================
port        dir  width  clock    use
==========  ===  =====  =======  ===========================================================
clk         in   1      clk_mod  gated core clock of the mod region
rst_n       in   1      clk_mod  synchronous reset
u_data      in   96     clk_mod  eight samples, phase p in bits [12p+11:12p], phase 0 first
ser_idle    in   1      clk_mod  load the idle word 0x55 into ser_data
ser_invert  in   1      clk_ctl  complement every bit that the port register takes (release 1.1)
ser_data    out  8      clk_mod  port register, bit 0 first in time, 1 means +3072
==========  ===  =====  =======  ===========================================================

Loop
----

The loop is the bandpass form of the second-order lowpass loop with two integrators,
obtained by replacing each delay z^-1 with -z^-2. Its two resonators place both noise
zeros at fs/4, and the noise transfer function is (1 + z^-2)^2. The decision level is
F = 3072 and the decision is the sign of the second resonator. For sample n with input u,
decision y(n) in {+1, -1}, first state a and second state b:

* y(n) = +1 if b(n) >= 0, otherwise -1
* a(n+2) = sat14(floor(u(n)/2) - a(n) - 1536 y(n))
* b(n+2) = sat14(floor(a(n)/2) - b(n) + 1536 y(n))

sat14 clamps to [-8192, 8191]. Both states are 14 bits and saturate, they never wrap.
The first resonator and its input are kept at half scale so that a full-scale input fits
14 bits with margin. The input therefore enters as floor(u/2), and the least significant
bit of u is not used. The error this adds lies more than 80 dB below a full-scale tone in
the band.

Each state returns to itself after two samples. The loop is therefore built as two stages
through which the even and odd samples pass interleaved, and no register-to-register path
holds more than one add.

==================  =====  =====  ==============================================
register            width  stage  next value
==================  =====  =====  ==============================================
first_partial       15     1      floor(u/2) - a
second_partial      15     1      floor(a/2) - b
decision            1      1      1 if b >= 0 (y = +1), 0 otherwise
first_state (a)     14     2      sat14(first_partial - 1536 y), y of decision
second_state (b)    14     2      sat14(second_partial + 1536 y)
==================  =====  =====  ==============================================

Stage 2 adds one of two constants chosen by the registered decision. Both constants are
multiples of 512, so the add only spans the upper six bits. The 15-bit partial sums cannot
overflow for any state and any 12-bit input. Every loop register resets to zero, and the
registered decision resets to 0 (that is, -1). A trial mapping of dpd_mod_loop alone onto
the ASAP7 LVT cells at the slow corner (abc, ideal wires) gives 317 cells and a longest
register-to-register path of 455 ps including clock-to-output. This is an estimate ahead
of placement.

Stability
~~~~~~~~~

With a test tone near fs/4 the loop runs without any state saturation up to an amplitude
of 2547, which is 0.83 of the decision level and 1.9 dB above the largest input (2047). An
input of -2048 on the 12-bit port is accepted as well. Inputs that jump in phase at full
scale, such as a carrier inverted every 8 to 20 samples, do saturate the states. The loop
then stays bounded and recovers once the input is in range again.

Block schedule
--------------

We count rising edges of clk. Edge 0 is the first edge at which rst_n is sampled high, and
"cycle t" is the cycle after edge t. Group G is the eight samples 8G to 8G+7 that u_data
carries at edge G. Block k covers output samples 32k to 32k+31 and is run by unit k mod 10
over input samples 32k-8 to 32k+31. Position j = 0 to 39 within the block is input sample
32k-8+j. A position with a negative sample index is taken as zero.

The phase counter counts 0 to 39 and wraps. It is 0 during reset and equals (t+1) mod 40
in cycle t. Unit m loads group q of its block on the edge that ends a cycle with phase
(4m+q) mod 40.

===============================================================  ==========================
event for block k, unit m = k mod 10                             edge or cycle
===============================================================  ==========================
group 4k-1+q (q = 0 to 4) registered from u_data                 edge 4k-1+q
that group written into slots 7q to 7q+7 of unit m               edge 4k+q
position j in slot 0, at the loop input                          cycle 4k+j
decision of position j registered                                edge 4k+j+1
decision of position j in bit 0 of the output register           edge 4k+j+2
byte i (positions 8+8i to 15+8i) selected from unit m            cycle 4k+41+i
byte i registered                                                edge 4k+42+i
byte i on ser_data                                               edge 4k+43+i
===============================================================  ==========================

The input register passes u_data to all ten units. Group 4k+3 holds positions 32 to 39 of
block k and positions 0 to 7 of block k+1, so it is written to two units on the same edge.

Input buffer
~~~~~~~~~~~~

Each unit holds its block in a shift register of 36 slots of 11 bits (bits 11:1 of the
sample). Every slot moves down by one on every edge, and slot 0 feeds the loop. Group q of a
block is loaded into slots 7q to 7q+7 instead, with phase p in slot 7q+p. A sample loaded at
edge 4k+q into slot 7q+p reaches slot 0 after 7q+p more edges, at edge 4k+8q+p = 4k+j,
which is exactly when the loop needs it. The slots of group q lie below every sample of
group q-1 that is still in the buffer, so a load never overwrites a waiting sample.

The loads of a new block overlap the end of the old one. Group 0 of block k+10 is loaded at
edge 4k+40, which ends the cycle in which the loop reads position 39 of block k from slot 0. The top
slot is read only after a load, so it loads phase 7 of the input register on every edge. A
40-sample buffer read through an address would need a hold multiplexer on every slot and a
40-to-1 read multiplexer. The shifting buffer needs only the load multiplexer. The cost is
that its 396 data flops per unit toggle on every edge while the region runs.

Output register and assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register of each unit shifts in the registered decision on every edge. After
edge 4k+41 it holds positions 8 to 39 of block k, position 39 in bit 0. The assembly takes
byte i one edge later than byte i-1, when the block has moved up i more bits, so bit p of
byte i is bit 31-7i-p of the register in cycle 4k+41+i. The four bytes of a block leave in
order, and the bytes of block k+1 follow without a gap. The selection is registered from the
phase counter and names the unit and the byte as 4m+i.

Latency and idle
----------------

ser_data after edge G+43 holds the decisions for input samples 8G to 8G+7, sample 8G in
bit 0. Group G is on u_data in cycle G-1, so the latency is 44 cycles from the cycle in which
u_data holds a group to the cycle in which ser_data holds its decisions. ser_idle sampled high at
an edge loads 0x55 into ser_data on that edge. 0x55 alternates +3072 and -3072, which has
no energy at fs/4. The loops and the schedule run on while ser_idle is high. When the
mod region's clock gate is closed, every register holds, and no cycle passes for the
schedule. The loop states are never cleared outside a reset.

In release 1.1 the port register takes the byte, the idle word included, XOR ser_invert on
every bit. ser_invert comes from a register of the controller on the ungated leg. The XOR lies
in front of the port register, so the port keeps its clock-to-output.

Reset
-----

rst_n clears the phase counter, the loop registers, the start flags of the units and the
valid flags of the assembly on one edge, and loads 0x55 into ser_data. One cycle of reset is
enough. The buffers and the output registers have no reset. Unit m takes zero at its loop
input until its first real sample reaches slot 0, which is cycle 8 for unit 0 (position 8
of block 0) and cycle 4m for the others. The units' loops therefore run from the zero
state on zero input until their first block, whatever the buffers held. ser_data shows 0x55
after edges 0 to 42 and block 0 from edge 43 on.

Performance
-----------

The serial reference is the same loop run over the whole stream one sample a step. The
figures below come from ``python3 model/sqnr.py``. It uses a tone at fs/4 + 23 MHz (moved to
the nearest bin), a 65,536-point FFT with a four-term Blackman-Harris window, and a band of
fs/4 +/- 100 MHz at 8.5 GS/s. Four bins on each side of the tone count as signal. The level
is relative to an amplitude of 2047.

=====  =========  =================  =========================  ===============
level  amplitude  serial SQNR (dB)   block-parallel SQNR (dB)   saturations
=====  =========  =================  =========================  ===============
0      2047       46.7               19.3                       0
-6     1026       44.3               13.4                       0
-20    205        31.0               -0.2                       0
=====  =========  =================  =========================  ===============

The block-parallel output has an in-band noise floor about 19 dB below a full-scale tone,
whatever the tone level. Each block starts from the state that its unit left ten
blocks earlier, which bears no relation to the state the previous block ended in. The
noise that the loop has shaped so far is therefore cut at every block edge, and the step
spreads over the whole spectrum. With both noise zeros on the unit circle the loop never
forgets its initial state, so a longer overlap would not lower this floor. Only longer
blocks would, by about 3 dB for each doubling.

Area
----

``yosys -p 'read_slang rtl/dpd_tx_pkg.sv rtl/dpd_mod_loop.sv rtl/dpd_submodulator.sv
rtl/dpd_mod_output.sv rtl/dpd_modulator.sv; synth -top dpd_modulator; stat'`` gives 12,315
generic cells, of which 4,900 are flops. The buffers take 3,861 flops (the ten top slots
are one register), the output registers 320, the loops 590 and the input register 88. The
least significant bits of the input register are not used.

Verification
------------

The reference model is ``model/modulator.py``. ``modulate(groups, ser_idle)`` takes the
u_data groups and ser_idle from edge 0 on and returns ser_data after each edge. The unit
test ``tests/units/modulator/run.sh`` builds the module with Verilator, writes its vectors
into build/modulator/ and compares ser_data after every edge, reset cycles included. Its
cases are a full-scale tone, random extreme codes including -2048, a phase-jumping carrier
that saturates both states in both directions, runs of ser_idle from one to 40 cycles, and
a one-cycle reset in the middle of traffic with random u_data during the reset. Release 1.1
adds a case with runs of ser_invert from one cycle on, across idle runs and the reset.

A testbench of the whole chain needs these rules:

* ser_data after edge G+43 holds input group G, bit 0 first.
* ser_data is 0x55 after every edge at which rst_n is sampled low or ser_idle high, and after
  edges 0 to 42.
* In release 1.1, every bit of ser_data is complemented after an edge at which ser_invert is
  sampled high, in reset too.
* A cycle in which the clock gate is closed does not count.
* The modulator's input samples before reset are zero, whatever u_data carried.
