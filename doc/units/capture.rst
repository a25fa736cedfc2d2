Capture
=======

The capture block holds the two sample records that the adaptation compares. The
reference buffer keeps 1,024 predistorter output samples z(k), and the feedback buffer keeps
1,024 observation samples y(k) taken one loop delay later. Each buffer is four 128x64 macros
with two samples to a 64-bit word. The reference macros are single-port SRAMs
(fakeram7_128x64) on clk_cap. The feedback macros are two-clock register files
(fakeregfile_128x64), written on the gated observation clock and read on clk_cap, so the
observation samples never cross a synchroniser.

Both buffers use the same word layout.

============  ==========================================
bits          content
============  ==========================================
[31:0]        sample 2w as {I[31:16], Q[15:0]}
[63:32]       sample 2w+1
============  ==========================================

Word address w runs from 0 to 511. Bits w[8:7] select the macro and w[6:0] the row.

Structure
---------

==================  =====  ===========================================================
module              count  function
==================  =====  ===========================================================
dpd_capture         1      top of the block
dpd_ref_capture     1      reference writer and the cap_req/cap_ack handshake
dpd_fb_capture      1      feedback writer on clk_obs and the fb_req/fb_ack handshake
dpd_capture_port    2      request order, macro controls and read register of a buffer
dpd_capture_ring    1      ring read of one sample
dpd_ref_ram         4      wrapper of fakeram7_128x64
dpd_fb_ram          4      wrapper of fakeregfile_128x64, write mask tied high
==================  =====  ===========================================================

Ports
-----

=================  ===  =====  =========  ==================================================
port               dir  width  clock      use
=================  ===  =====  =========  ==================================================
clk, rst_n         in   1      clk_cap    core side clock and synchronous reset
clk_obs            in   1      (clock)    gated observation clock
obs_rst_n          in   1      clk_obs    synchronous reset of the observation side
obs_data           in   32     clk_obs    observation sample {I, Q}
obs_valid          in   1      clk_obs    obs_data holds a sample
z_valid, z_i, z_q  in   1+32   clk_cap    predistorter output, one sample every 4 cycles
cap_req            in   1      clk_cap    reference capture request (level)
cap_ack            out  1      clk_cap    reference capture complete (level)
fb_req             in   1      clk_core   feedback capture request (level)
loop_delay         in   16     clk_core   samples to skip, static while fb_req is high
fb_ack             out  1      clk_obs    feedback capture complete (level, register)
fb_idle            out  1      clk_obs    a new request would start a capture (register)
adp_ref_req        in   1      clk_cap    adaptation read of the reference
adp_ref_addr       in   9      clk_cap    word address
ref_adp_rdata      out  64     clk_cap    word, 3 cycles after the request
adp_fb_req         in   1      clk_cap    adaptation read of the feedback
adp_fb_addr        in   9      clk_cap    word address
fb_adp_rdata       out  64     clk_cap    word, 3 cycles after the request
ring_cap_req       in   1      clk_cap    ring read request (level)
ring_cap_sel       in   1      clk_cap    0 reference, 1 feedback, held with the request
ring_cap_addr      in   10     clk_cap    sample index 0 to 1023, held with the request
ring_cap_ack       out  1      clk_cap    ring read done (level)
ring_cap_rdata     out  32     clk_cap    the sample, held while ring_cap_ack is high
=================  ===  =====  =========  ==================================================

Reference capture
-----------------

We count edges of clk_cap. Let R be the first edge at which cap_req is sampled high while
the writer is idle and cap_ack is low. Sample 0 is the first z sample whose z_valid is
sampled at an edge after R, and samples 1 to 1023 are the z samples that follow it. A z
sample that is valid in the same cycle as the first cycle of cap_req is not taken.

The even sample of a pair is held in a register until the odd one arrives. The edge that
takes an odd sample 2w+1 raises a one-cycle write of word w, which the port registers on
the next edge and the macro stores on the edge after that. The two sample registers drive
the macro data pins directly. This is safe because z_valid comes exactly every four cycles,
so neither register changes before the macro has taken the word.

cap_ack rises on the edge S that takes sample 1023. The last word enters the port on edge
S+1, ahead of any read that reacts to cap_ack. cap_ack stays high until cap_req is sampled
low and falls on that edge. A new capture starts only after cap_req has been low.

If cap_req falls before cap_ack, the capture is abandoned on the edge that samples it low.
The writer returns to idle with its counter cleared, and a word write already issued still
completes. The buffer then holds a mix of the two captures, and the next capture rewrites
every word.

Feedback capture
----------------

fb_req crosses into clk_obs through a two-flop synchroniser (dpd_sync) whose reset value is
high. We count edges of clk_obs. Let F be the first edge that samples fb_req high in the
synchroniser's first stage. The state machine sees the request after edge F+1 and starts on
edge F+2, where it loads loop_delay into its delay counter. The port register samples
obs_data and obs_valid on every edge, and the first counted sample is the one registered on
edge F+2. A metastable first stage can move F one edge later, which the lag search of the
adaptation absorbs.

From then on every registered sample with obs_valid high counts. The first loop_delay
samples are skipped, and the next 1,024 become y(0) to y(1023). A word is written on the
edge after its odd sample is registered, straight from the port register and the even
sample register. At a quarter of the core rate the write controls have a whole clk_obs
period, so they come from logic without a register before the macro. fb_ack rises on the
edge that writes the last word and stays high until the synchronised request is low.

Once the synchronised request is low, the next edge clears the state in any phase. The
sample counter returns to zero, fb_ack falls and fb_idle rises on that edge. fb_idle is high
exactly when a rising request would start a new capture. The controller is expected to
raise fb_req only while it sees fb_idle high.

Observation reset
~~~~~~~~~~~~~~~~~

obs_rst_n clears the state machine, fb_ack and fb_idle on the first clk_obs edge at which
it is low, and sets the request synchroniser high at once. After the reset nothing is idle,
active or acknowledged. A request that is still high stays stale, with no write and no
acknowledge, until the synchroniser shows it low. A request that is low on the first
clk_obs edge after the reset ends is seen low after the second edge, fb_idle rises on the
third, and a later rising request starts normally. A request raised so late that it is sampled high on that first
edge counts as stale. The controller abandons a capture whose fb_ack does not come within
its bound, drops fb_req and retries once fb_idle is high.

Reading the buffers
-------------------

Each buffer has one port module. In every clk_cap cycle it takes at most one access, chosen
in this order:

1. the reference writer (reference buffer only),
2. the adaptation,
3. the ring, only in a cycle that both leave free.

The adaptation is never refused and never waits. A request in cycle c is registered with
its macro enable and row on the edge that ends c, the macro reads on the next edge, and the
selected macro output is registered on the edge after that. The word is on ref_adp_rdata or
fb_adp_rdata throughout cycle c+3 and stays there until the next read of the same buffer.
The adaptation must not read the reference buffer while cap_req is high, because the writer
would take that cycle. An assertion in the port checks that the two never meet.

A ring read is a four-phase handshake. In a cycle in which ring_cap_req is high,
ring_cap_ack is low, no ring read is in flight and the selected buffer is free, the ring
reader issues the word read (ring_cap_addr[9:1]). Three edges later it registers the half
that ring_cap_addr[0] selects into ring_cap_rdata and raises ring_cap_ack, so with a free
buffer ring_cap_ack is high four cycles after ring_cap_req rises. ring_cap_ack falls on the
edge that samples ring_cap_req low.

The feedback buffer is written on another clock, so no port order applies between its
writer and its readers. The controller reads it only after fb_ack has crossed, which is at
least two core cycles after the last write. A ring read of the feedback buffer during a
capture returns an undefined word for the row being written, so the buffer is read after
the capture.

Latencies
---------

===================================================  ============================================
path                                                 latency
===================================================  ============================================
adaptation read, request to data                     3 clk_cap cycles (CAP_READ_LATENCY)
ring read, request to ring_cap_ack with free buffer  4 clk_cap cycles
cap_req sampled to first sample taken                first z_valid after that edge
last reference sample to cap_ack                     same edge
last reference sample to the word in the macro       2 clk_cap edges
fb_req sampled to first counted sample               2 clk_obs edges (F to F+2)
last feedback sample registered to write and fb_ack  1 clk_obs edge
fb_req sampled low to fb_idle                        2 clk_obs edges
===================================================  ============================================

Crossings
---------

================================  ===============  ============================================
signal                            direction        scheme
================================  ===============  ============================================
fb_req                            core to obs      synchroniser u_fb_capture.u_sync_request
loop_delay                        core to obs      qualified, loaded into u_fb_capture.delay
                                                   only on the edge that starts a capture
fb_ack, fb_idle                   obs to core      registers, synchronised by the controller
feedback buffer contents          obs to core      inside the macro, ordered by fb_ack
================================  ===============  ============================================

Every other signal of the block stays in its own clock. clk_cap, the adaptation clock and the
controller clock are gated copies of clk_core that stop together, so the read ports, the ring
handshake and cap_req/cap_ack are ordinary single-cycle paths.

Resets
------

rst_n clears the reference writer, both ports and the ring reader on one clk_cap edge. A
word write that is already in a port's input registers completes on that edge. obs_rst_n
needs one clk_obs edge, which the obs gate provides because an obs reset holds it open.
The macros have no reset, and their content is undefined until a capture has written it.

Verification
------------

The unit testbench runs the block with both clocks, random samples and
a random obs_valid pattern with 75% of cycles valid. It derives the expected buffers from
the edge rules above, with no tolerance, and checks every adaptation read at exactly
3 cycles and every ring read against them.

===========================================================  ======
case                                                         result
===========================================================  ======
reference capture, cap_ack on the edge of sample 1023        pass
feedback capture with a loop delay of 37                     pass
ring reads of both buffers, also behind a 200-cycle burst    pass
ring reads of the reference during a reference capture       pass
reference capture abandoned, then repeated                   pass
feedback request cancelled in the delay, then mid-capture    pass
capture after the cancels holds only new samples             pass
obs reset mid-capture with the request held (no write)       pass
obs reset with fb_ack high                                   pass
request just after an obs reset                              pass
core reset mid-capture, then a read and a capture at once    pass
===========================================================  ======

The run ends with 3846 passed, 0 failed. The top-level testbench still has to cover the
capture under the controller: both synchroniser outcomes of fb_req, a capture across a
receive slot with the obs gate closed, the controller's abandon bound, and each reset at its
specified length in every cycle of the fb_req/fb_ack handshake.

Synthesis with yosys (macros as black boxes) gives 1,027 cells and 2 assertion cells.
