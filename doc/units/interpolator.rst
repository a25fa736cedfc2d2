Interpolator
============

The interpolator takes the predistorter output, one complex sample every four core cycles
(265.625 MS/s), and delivers eight real samples every cycle (8.5 GS/s) centred on fs/4 for
the modulator. Two half-band filters each interpolate by two, an order-4 CIC interpolates by
eight, and an fs/4 mixer keeps the real part. Every coefficient is a constant built from shifts
and adds. At unity passband gain the output is u = z/16, rounded and saturated to ±2047.

The unit runs on ``clk_mod`` and resets with ``core_rst_n``.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock of the mod region
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``z_valid``
     - in
     - 1
     - marks the cycle that carries a sample
   * - ``z_i``, ``z_q``
     - in
     - 16 each
     - two's complement sample, read only in the ``z_valid`` cycle
   * - ``u_data``
     - out
     - 96
     - eight 12-bit two's complement samples, phase p in bits [12p+11:12p], registered

Normal operation
----------------

``z_valid`` is high in one cycle of every four, and once it has started after a reset it must
come exactly every four cycles. The ingress guarantees this, since ``x_valid`` follows
``sample_phase`` and the predistorter adds a fixed latency. The first ``z_valid`` after a reset
may come in any cycle, including the first cycle after the reset ends. Zero samples keep
``z_valid`` running while the chain drains.

We number the input samples z(n) and the output samples u(k), with 32 output samples for each
input sample. If the ``z_valid`` of z(n) is in cycle c, then ``u_data`` holds u(32n+8i) to
u(32n+8i+7) in cycle c+13+i, for i = 0 to 3, with u(32n+8i+p) in phase p. The latency from
``z_valid`` to the first output sample that depends on z(n) is therefore 13 cycles. Before the
first output of the first sample after a reset, ``u_data`` is zero.

Arithmetic
----------

The unit is defined bit-exactly below, separately for the I and the Q part. Values before the
first sample after a reset are zero. Every shift is arithmetic, and rounding is half up
(add half of the dropped weight, then shift).

**First half-band (HB1).** With x = z_i or z_q and the pair coefficients c1 of the table below,

::

   w(2n)   = (sum_{k=1..6} c1_k * (x(n-6+k) + x(n-5-k)) + 128) >>> 8
   w(2n+1) = x(n-5)

**Second half-band (HB2).** HB2 also drops two LSBs, so v is in units of four input LSBs.

::

   v(2m)   = (sum_{k=1..3} c2_k * (w(m-3+k) + w(m-2-k)) + 256) >>> 9
   v(2m+1) = (w(m-2) + 2) >>> 2

**CIC.** The CIC is an 8-phase polyphase FIR with the impulse response h of
(1 + z^-1 + ... + z^-7)^4, which has 29 taps and a gain of 512 in every phase.

::

   y(8j+p) = sum_{i} h(8i+p) * v(j-i)          p = 0..7, h(t) = 0 outside 0..28

**Output.** The gain 512 and the remaining factor 1/4 are removed by one rounding shift of 11.
The fs/4 mixer then takes the I result on even k and the Q result on odd k.

::

   r_I(k) = sat((y_I(k) + 1024) >>> 11)        sat clamps to [-2047, 2047]
   r_Q(k) = sat((y_Q(k) + 1024) >>> 11)
   u(k)   =  r_I(k)   for k mod 4 = 0
   u(k)   = -r_Q(k)   for k mod 4 = 1
   u(k)   = -r_I(k)   for k mod 4 = 2
   u(k)   =  r_Q(k)   for k mod 4 = 3

Eight outputs a cycle means that phase p always has k mod 4 = p mod 4. Phases 0 and 4 carry
+I, phases 2 and 6 carry -I, phases 1 and 5 carry -Q and phases 3 and 7 carry +Q.

Saturation comes before the sign. A rounded value of -2048, which the most negative input
(-32768) gives, is clamped to -2047, so the negated phases show +2047 and the negation never
wraps. ``u_data`` never holds -2048. A full-scale input of 32767 rounds to 2048 and is clamped
to 2047. The RTL rounds a negated phase as ~((y - 1024) >>> 11), which is exactly
-((y + 1024) >>> 11).

Coefficients
------------

The half-bands are written with gain two, so the centre tap is exactly one and the other
polyphase branch sums to exactly one as well. Each pair coefficient c_k sits on the two taps at
distance 2k-1 from the centre. The taps at even distances are zero.

.. list-table:: Half-band coefficients
   :header-rows: 1

   * - filter
     - taps
     - pair coefficients c_k
     - scale
     - signed power-of-two terms
   * - HB1
     - 23
     - 161, -48, 23, -11, 5, -2
     - 2^-8
     - 2^7+2^5+1, 2^4-2^6, 2^4+2^3-1, 2^2+1-2^4, 2^2+1, -2^1
   * - HB2
     - 11
     - 76, -14, 2
     - 2^-7
     - 2^6+2^3+2^2, 2^1-2^4, 2^1

Both filters are designed for a passband of ±0.375 of the input rate (±99.6 MHz, a 200 MHz
channel). The passband edge is 0.1875 of the HB1 output rate and 0.09375 of the HB2 output rate.
The model finds the minimax solution by a Remez exchange on the half-band's odd cosine terms.
It then searches the nearby values of at most three signed powers of two each, keeping the
pairs' sum at exactly half the scale so that the DC gain is exactly one, and keeps the set with
the smallest peak error. The figures below are the output of
``python3 model/interpolator.py --report``, which also checks that the design reproduces the
coefficients in use.

.. list-table:: Frequency response
   :header-rows: 1

   * - filter
     - passband ripple
     - stopband attenuation
     - unquantised minimax
   * - HB1
     - ±0.028 dB
     - 50.0 dB
     - 54.2 dB
   * - HB2
     - ±0.008 dB
     - 61.1 dB
     - 72.2 dB
   * - CIC
     - 0.50 dB droop at the band edge
     - 78.6 dB over all seven image bands
     -

Over the whole band the chain's gain lies between -0.51 and +0.01 dB, mostly the CIC droop.
Input content between 0.375 and 0.5 of the input rate falls in the HB1 transition band and its
image is rejected by less than 50 dB.

Widths
------

The widths hold the largest value that any input sequence can produce, so nothing overflows
and saturation is needed only at the output. The peaks of w and v are reached by the sign
patterns of the HB1 phase and of the combined HB1 and HB2 phases. All CIC coefficients are
positive, so each CIC section grows by exactly three bits.

.. list-table:: Widths
   :header-rows: 1

   * - value
     - unit
     - largest magnitude
     - width (signed)
     - guard bits
   * - z
     - input LSB
     - 32768
     - 16
     -
   * - HB1 pair sum
     - input LSB
     - 65536
     - 17
     -
   * - HB1 products and sum before the shift
     - 2^-8 input LSB
     - 16383750
     - 25
     -
   * - w
     - input LSB
     - 64000
     - 17
     - 1
   * - HB2 pair sum
     - input LSB
     - 128000
     - 18
     -
   * - HB2 products and sum before the shift
     - 2^-7 input LSB
     - 9728000
     - 25
     -
   * - v
     - 4 input LSBs
     - 16000
     - 15
     - 1 (full scale is 8192)
   * - first CIC section
     - 4 input LSBs
     - 128000
     - 18
     -
   * - second CIC section
     - 4 input LSBs
     - 1024000
     - 21
     -
   * - y
     - 4 input LSBs
     - 8192000
     - 24
     -
   * - rounded y
     - output LSB
     - 4000
     - 13
     - 1, removed by saturation
   * - u
     - output LSB
     - 2047
     - 12
     -

Implementation
--------------

HB1 keeps I and Q in one interleaved line of 23 words. ``z_i`` enters in the ``z_valid`` cycle
and ``z_q`` one cycle later, so the even words present the twelve I taps for one cycle and then
the twelve Q taps. One shift-add engine computes the FIR branch for I and then for Q. The
centre-tap branch is read from the same line two cycles later. The output is one word a cycle
in the order I, Q, I, Q at twice the input rate.

HB2 shifts that stream through an 11-word line every cycle and runs its own engine every
cycle, alternately on I and Q. Its output registers ``v_i`` and ``v_q`` carry one sample a cycle
each, aligned with each other.

The CIC is built as three interpolate-by-two sections with (1 + z^-1)^4 after zero stuffing,
since (1 + ... + z^-7)^4 = (1 + z^-1)^4 (1 + z^-2)^4 (1 + z^-4)^4. Each section computes
y(2k) = s(k) + s(k-1) + 4x(k-1) and y(2k+1) = 4s(k) with s(k) = x(k) + x(k-1). The result is
exactly the polyphase FIR above. The last section builds only the even outputs for I and only
the odd outputs for Q, the phases the mixer keeps, and folds in the rounding and the sign.

.. list-table:: Pipeline for sample n with ``z_valid`` in cycle c
   :header-rows: 1

   * - cycle
     - registers hold
   * - c+1
     - HB1 line with z_i(n) entered, ``z_q`` held
   * - c+2
     - HB1 line with z_q(n) entered, HB1 pair sums of I
   * - c+3, c+4
     - HB1 products, then partial sums (Q one cycle behind I)
   * - c+5 to c+8
     - HB1 output w_I(2n), w_Q(2n), w_I(2n+1), w_Q(2n+1)
   * - c+6, c+7
     - HB2 pair sums, then products of w_I(2n)
   * - c+8
     - HB2 result of I held one cycle to line up with Q
   * - c+9
     - ``v_i`` and ``v_q`` hold v(4n)
   * - c+10
     - first CIC section, its outputs 8n and 8n+1
   * - c+11
     - second CIC section, four outputs
   * - c+12
     - last section, rounded and signed
   * - c+13
     - ``u_data`` saturated, u(32n) to u(32n+7)

Reset and drain
---------------

Reset clears the delay lines, the CIC sections, the output registers and the slot counter to
zero. The arithmetic registers of the two half-band engines have no reset. They reload every
cycle from the cleared lines, so a reset must last at least 4 cycles with the clock running.
After that the unit is exactly in its state before the first sample.

When the last nonzero sample has its ``z_valid`` in cycle c and only zero samples follow,
``u_data`` is zero from cycle c+68 on, and every register holds its reset value (or, for the
engine registers, its value under zero input) from cycle c+69 on. The controller's drain must
cover these 69 cycles before the gates close, so that the next transmit slot starts from zero.

Verification
------------

The model ``model/interpolator.py`` is bit-exact. Its function ``interpolate`` maps N input
samples to the 32N output samples, arranged as 4N cycles of eight phases. A bench places row i
of that array in cycle c0+13+i, where c0 is the cycle of the first ``z_valid`` after reset, and
expects zero before it. The model defines the CIC by direct convolution, not by the sections the
RTL uses, so the bench also checks that the two agree.

Besides the model, a bench needs the latency and the input rule of Normal operation and the
minimum reset and drain counts of Reset and drain.

The unit test in ``tests/units/interpolator`` generates its vectors from the model at run time
and compares ``u_data`` in every cycle. It covers these cases:

.. list-table:: Unit test cases
   :header-rows: 1

   * - case
     - purpose
   * - ``impulse_i_full_scale``
     - impulse response through I, latency and drain
   * - ``impulse_q_most_negative``
     - impulse of -32768 through Q
   * - ``dc_full_scale``
     - 32767 on both parts, clamping to 2047 and the signs of all eight phases
   * - ``dc_most_negative``
     - -32768 on both parts, -2048 clamped to -2047 and negated to +2047
   * - ``step_mixed_signs``
     - full-scale steps of opposite sign on I and Q
   * - ``worst_case_overshoot``
     - the sign patterns that reach the peaks of w and v
   * - ``random_full_scale``
     - uniform random samples over the whole 16-bit range
   * - ``tone``
     - complex tone at 0.3 of the input rate, 0.9 of full scale
   * - ``reset_mid_stream``
     - a 4-cycle reset with random data in every stage
   * - ``restart_first_cycle``
     - ``z_valid`` in the first cycle after a 4-cycle reset

``tests/units/interpolator/run.sh`` also lints the RTL with Verilator ``-Wall`` and ends with
the line ``10 passed, 0 failed``.
