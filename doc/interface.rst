Nerine-CCS interface specification
==================================

Nerine-CCS stores the channel data of one 16-element receive group in compressed form and
reconstructs single channel samples on request. The channel processor delivers one frame of
16 channels every fourth cycle of ``clk_sample``. Each frame is projected onto four principal
components, quantized into one 32-bit word and written into a circular store of 4,096 words.
On the readback side each of the ``LANES`` lanes takes one request per cycle for a channel and
a time index and returns the reconstructed 14-bit sample a fixed number of cycles later.

This document is what the testbench and the reference model (``model/ccs_model.py``) are built
from. Everything at the ports and in the registers is defined here. It covers release 1.1 and
revision B, which differ only in how the datapath rounds (see `Rounding`_).

Parameters and clocks
---------------------

``LANES`` is 4. It is the only parameter, and every figure below that depends on it is written
for ``L`` lanes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_sample``
     - 12.5 ns (80 MHz), 50 ns in scan shift
     - capture, projection, quantizer, store, scheduler, lanes, sample-side control
   * - ``clk_fabric``
     - 25 ns (40 MHz), 50 ns in scan shift
     - AHB-Lite slave, CTRL and staging registers

The two clocks are asynchronous. Each signal that crosses between them goes through a
two-stage synchronizer, except the staging weights and R, which are held still while the
sample side copies them (see `Weight load handshake`_).

Ports
-----

All ports toward the channel processor are on the north edge in the order of
``doc/pin_order.csv`` (written by ``doc/pin_order.py``). The rest are on the west edge.
Outputs ``cap_ready``, ``req_ready``, ``rec_valid``, ``rec_data`` and ``ahb_hreadyout`` come
straight from flip-flops. Lane i of ``rec_data`` is 0 in every cycle in which ``rec_valid[i]`` is
low.
``ahb_hresp`` is tied to OKAY, and ``ahb_hrdata`` is 0 outside a read data phase.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock (AHB HCLK)
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - AHB HRESETn, active low, released synchronously by the bus system
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, and 1 bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain clock
     - scan chains (``scan_out`` is 0 in the RTL)
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 1, 1
     - ``clk_sample``
     - frame handshake
   * - ``cap_data``
     - in
     - 192
     - ``clk_sample``
     - channel c in bits 12c+11..12c, two's complement
   * - ``req_valid``
     - in
     - L
     - ``clk_sample``
     - one per lane
   * - ``req_ready``
     - out
     - 1
     - ``clk_sample``
     - shared by all lanes
   * - ``req_data``
     - in
     - 16L
     - ``clk_sample``
     - lane i in bits 16i+15..16i: channel in 15..12, time index in 11..0
   * - ``rec_valid``
     - out
     - L
     - ``clk_sample``
     - one per lane, high for one cycle per sample
   * - ``rec_data``
     - out
     - 14L
     - ``clk_sample``
     - lane i in bits 14i+13..14i, two's complement
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``clk_fabric``
     - AHB-Lite slave outputs

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``cap_valid``, ``cap_data``
     - 5.0 ns
     -
   * - ``req_valid``, ``req_data``
     - 5.6 ns
     -
   * - ``cap_ready``, ``req_ready``, ``rec_valid``, ``rec_data``
     -
     - 5.0 ns
   * - ``ahb_*``
     - 12.5 ns
     - 12.5 ns
   * - ``scan_in``, ``scan_out`` (``shift`` mode)
     - 10.0 ns
     - 10.0 ns

Minimum delays are 0. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs carry 20 fF.
The requirements give ``cap_ready`` and ``req_ready`` no separate budget. They are therefore held
to the reconstruction output budget.

Edge numbering
--------------

Times below count rising edges of ``clk_sample``. A transfer is accepted at edge n when valid
and ready are both high just before edge n. ``cap_valid``, ``req_valid`` and their data may
change in any cycle. Only their values at an accepting edge count. Latency is counted from the
accepting edge to the edge at which the channel processor samples ``rec_valid`` high.

Arithmetic
----------

The active weight matrix W holds 4 x 16 signed 8-bit weights, W[k][c] for component k and
channel c. The rescale shift R is 0 to 31.

Projection
   For a frame x[0..15] (signed 12-bit), coefficient k is
   ``a[k] = sum over c of W[k][c] * x[c]``, exact, held as a 24-bit signed value.
   Its range is -4,192,256 to 4,194,304 (within 23 bits plus sign).

Quantizer
   The exponent e (0 to 15) is the smallest value for which every coefficient shifted right
   arithmetically by e + 1 lies in -64..63. If there is none, e = 15. The stored shift is
   therefore e + 1, from 1 to 16. Each mantissa is ``m[k] = sat(round(a[k], e + 1))``, where
   round is the revision's rounding (see `Rounding`_) and sat limits the result to -64..63. In
   release 1.1 this is ``m[k] = sat((a[k] + 2^e) >>> (e + 1))``, which rounds half up at
   bit e + 1.

Word layout
   e in bits 31:28, m[3] in 27:21, m[2] in 20:14, m[1] in 13:7, m[0] in 6:0 (two's complement).

Reconstruction
   For a word and channel c, ``d = sum over k of m[k] * W[k][c]`` (17-bit signed, -32,512 to
   32,768). With s = R - (e + 1), the sample is ``y = sat14(round(d, s))`` for s >= 1 and
   ``y = sat14(d * 2^-s)`` for s <= 0, where sat14 limits to -8,192..8,191. For s <= 0, which
   includes R = 0, the value is exact and nothing is rounded. In release 1.1 this is
   ``y = sat14((d * 2^(e+1) + 2^(R-1)) >>> R)`` for R > 0 and ``y = sat14(d * 2^(e+1))`` for
   R = 0. An unwritten time index reads as the all-zero word, so its sample is 0.

Worked example. Rows of W are the Walsh rows scaled to +/-127, with row 0 all +127, R = 18, and
all channels at 2,047. Then a[0] = 4,159,504 and the other coefficients are 0. e = 15,
m[0] = (4,159,504 + 32,768) >>> 16 = 63, and each channel reconstructs as
(63 * 127 * 2^16 + 2^17) >>> 18 = 2,000. Neither step meets a tie, so both revisions give
these values.

Rounding
~~~~~~~~

The datapath rounds at two points, the mantissas in the quantizer (n = e + 1) and the rescale
in each lane (n = s, for s >= 1). Both round x / 2^n for n >= 1. With q = x >>> n (the floor)
and r = x - q * 2^n, the result is q + u:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Revision
     - Rule
     - u
   * - Release 1.1
     - round half up
     - 1 if r >= 2^(n-1), else 0, which equals ``(x + 2^(n-1)) >>> n``
   * - Revision B
     - round half to even (rne)
     - 1 if r > 2^(n-1), or if r = 2^(n-1) and q is odd, else 0

A tie is r = 2^(n-1), where the low n bits of x are 1 followed by zeros. The two rules differ
only at a tie with q even, where release 1.1 gives q + 1 and revision B gives q. In both
revisions the saturation to -64..63 or -8,192..8,191 is applied after rounding.

Quantizer ties occur for every e from 0 to 15, with q even and odd and of both signs. A tie at
63.5 rounds to 64 and saturates to 63 in both revisions. A tie at -64.5 cannot occur, because e
would then be one larger.

Rescale ties are limited by the range of d:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - s
     - Ties that can occur
   * - 1 to 14
     - q even and odd, of both signs
   * - 15
     - d = 16,384 (q = 0) and d = -16,384 (q = -1) only
   * - 16
     - d = 32,768 (q = 0) only. It needs every mantissa at -64 and the channel's four weights
       at -128 (all weights -128 and every sample 1 give it, at e = 4).
   * - 17 to 30
     - none
   * - -16 to 0
     - none, the value is exact (R = 0 included)

.. list-table:: Rounding cases
   :header-rows: 1

   * - Point
     - Case
     - Exact value
     - Release 1.1
     - Revision B
   * - Quantizer
     - four coefficients of 125, e = 0
     - 62.5
     - 63
     - 62
   * - Quantizer
     - four coefficients of -125, e = 0
     - -62.5
     - -62
     - -62
   * - Quantizer
     - a coefficient of 127, e = 0
     - 63.5
     - 63 (64 saturated)
     - 63 (64 saturated)
   * - Quantizer
     - a coefficient of -127, e = 0
     - -63.5
     - -63
     - -64
   * - Rescale
     - d = 5, e = 0, R = 2 (s = 1)
     - 2.5
     - 3
     - 2
   * - Rescale
     - d = -3, e = 0, R = 2
     - -1.5
     - -1
     - -2
   * - Rescale
     - d = 3, e = 0, R = 2
     - 1.5
     - 2
     - 2
   * - Rescale
     - d = 16,381, s = 1
     - 8,190.5
     - 8,191
     - 8,190
   * - Rescale
     - d = -16,383, s = 1
     - -8,191.5
     - -8,191
     - -8,192
   * - Rescale
     - d = 16,383, s = 1
     - 8,191.5
     - 8,191 (8,192 saturated)
     - 8,191 (8,192 saturated)

Revision B changes nothing else. The word layout, the choice of e, the ports and pin order, the
register map, the flip-flops, the latency of 8 cycles, the capture and lane rates, the resets and
scan are those of release 1.1. A stored word differs from release 1.1 only in a mantissa whose
coefficient was a tie with q even.

Capture and store
-----------------

``cap_ready`` is high when the sample side is in RUN and the projection array is free. After a
frame is accepted at edge F, ``cap_ready`` is low at edges F+1 to F+3 and high again at F+4 if
the state is still RUN. Frames offered every cycle are therefore accepted one in four cycles.

The frame accepted at edge F gets the write time index T, the number of frames accepted
since the last entry into RUN, modulo 4,096. Its word is stored in bank ``T[2:0]`` at word
address ``T[11:3]``. The write into the bank's port 0 is latched by the SRAM at edge F+10.

Readback
--------

The channel processor offers a bundle of one request per lane, with ``req_valid`` per lane and
one ``req_ready``. A bundle is accepted at an edge where ``req_ready`` is high and at least one
``req_valid`` is high. Only lanes with ``req_valid`` high are served. Each served lane returns
exactly one ``rec_valid`` pulse with its sample.

Issue groups
~~~~~~~~~~~~

Within a bundle, lanes that ask for the same bank and word share one read. Distinct words in one
bank are read over successive cycles, in ascending order of the lowest lane that asks for each
word. The word read first in each bank is in issue group 0, the next in group 1, and so on. A
lane's group g is the position of its word in its bank's order, and the bundle needs k issue
cycles, where k is the largest number of distinct words that any one bank is asked for (1 to L).
Lanes in different banks do not delay one another.

Example with four lanes asking for bank 0 word 5, bank 0 word 9, bank 0 word 5 and bank 3
word 9: lanes 0 and 2 are in group 0, lane 3 is in group 0, lane 1 is in group 1, and k = 2.

Latency and ready
~~~~~~~~~~~~~~~~~

A lane in group g of a bundle accepted at edge R presents ``rec_valid`` and ``rec_data`` so that
the channel processor samples them at edge R + 8 + g. The latency of a collision-free bundle
is therefore always 8 cycles.

``req_ready`` is computed from the bundle at the pins. It is low at edges R+1 to R+k-1 and high
at edge R+k if the state is still RUN. A bundle that needs k issue cycles therefore blocks the
port for k-1 cycles, and the next bundle is not delayed by an earlier one. Without collisions a
bundle can be accepted at every edge, which sustains one sample per lane per cycle.

Outputs of one lane stay in request order.

Read meets write
~~~~~~~~~~~~~~~~

A request in group g accepted at edge R reads its bank at SRAM edge R+2+g. It returns the frame
whose write is latched at the same edge or earlier. The frame accepted at edge F is therefore
readable by a group-0 request accepted at edge F+8 or later. A read latched at the same edge as the
write of the same word returns the new word, by forwarding, without a stall. A request for a time
index with no write latched since the last entry into RUN returns 0 with ``rec_valid`` high. After
the store wraps, a time index returns its most recent frame, the one 4,096 frames earlier until the
new one is readable.

Control states
--------------

The sample-side state is Gray coded and readable in STATUS.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Accepts
     - Leaves when
   * - STOPPED
     - 00
     - nothing
     - ENABLE, as seen through its synchronizer, is 1: to LOAD
   * - LOAD
     - 01
     - nothing
     - the weight load handshake is complete: to RUN if ENABLE was 1 in every cycle of the
       LOAD, else to STOPPED
   * - RUN
     - 11
     - frames and requests
     - ENABLE is 0: to DRAIN
   * - DRAIN
     - 10
     - nothing
     - every accepted frame is written and every accepted request has returned: to STOPPED

Because ENABLE is acted on only in STOPPED, RUN and LOAD, any sequence of CTRL writes is safe. A
LOAD that sees ENABLE at 0 in any of its cycles completes its handshake and goes to STOPPED, and a
new LOAD follows if ENABLE is 1 again by then. That STOPPED can last one ``clk_sample`` cycle, so
STATUS may not show it. A RUN therefore starts with the staging weights and RSHIFT of every write
made before the last CTRL write that set ENABLE from 0 to 1. This holds also when software clears
ENABLE during a LOAD and writes new staging, RSHIFT and ENABLE without waiting for STATUS to show
STOPPED. On entry into RUN the write time index and the written count are 0, and the active weights
and R are those loaded in the LOAD just completed. After the data phase of a CTRL write that clears
ENABLE, frames and requests may still be accepted for up to three ``clk_sample`` cycles.

Weight load handshake
~~~~~~~~~~~~~~~~~~~~~

The load request comes from the sample side and the grant from the fabric side, each through a
two-stage synchronizer. In LOAD the sample side

#. waits until the grant it sees is low, so that it never uses a grant given to an earlier request,
#. raises the request and waits for the grant,
#. copies the staging weights and CTRL.RSHIFT into the active copy in the cycle the grant is
   seen, and drops the request,
#. waits until the grant it sees is low and one more cycle. If ENABLE was 0 in any cycle of the
   LOAD, it then goes to STOPPED. Otherwise it waits one cycle more, so that an ENABLE change
   made by the same event (a fabric reset) has crossed, and goes to RUN, or to STOPPED if ENABLE
   is now 0.

A request is withdrawn only by a sample reset. The fabric side raises the grant when it sees the
request, at an edge that neither ends nor starts an AHB write data phase, and drops it when it sees
the request low. Writes to the block with fewer than two idle cycles between them therefore hold
the load off while they continue. While the grant is high, every AHB write is held in its data
phase with ``ahb_hreadyout`` low, and completes after the grant has fallen. Reads are not held.

Register map
------------

The registers sit behind an AHB-Lite slave in the ``clk_fabric`` domain. Transfers with HTRANS
NONSEQ or SEQ, HSEL and HREADY high are taken. IDLE and BUSY are ignored. HRESP is always OKAY.
Sizes are byte, halfword and word (HSIZE above 2 acts as a word), on little-endian byte lanes by
HADDR[1:0]. Writes take effect at the end of their data phase. A read returns the register value at
the end of its data phase, so a read right after a write returns the new value. There are no wait
states except those of the load handshake.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 0 ENABLE, 12:8 RSHIFT
     - RW
     - 0
     - run the store, rescale shift R for the next LOAD
   * - 0x004
     - STATUS
     - 1:0 STATE, 4 SRESET, 5 SRESET_SEEN
     - RO, bit 5 W1C
     - see below
     - STATE is the synchronized sample state, SRESET is the synchronized sample reset,
       SRESET_SEEN is set by a sample reset and cleared by writing 1
   * - 0x040 to 0x07C
     - WEIGHT0 to WEIGHT15
     - byte b of word 4k+q is W[k][4q+b]
     - RW
     - 0
     - staging weights
   * - others
     -
     -
     - RAZ/WI
     -
     -

Unused bits read 0. STATUS resets to STATE = 00 and SRESET_SEEN = 0 on a fabric reset. SRESET is
``rst_sample_n`` through a two-stage ``clk_fabric`` synchronizer, so it rises and falls two or
three ``clk_fabric`` edges after the pin. While SRESET is 1, ENABLE is held at 0 and writes of 1 to
it are lost, and SRESET_SEEN stays 1 and writing 1 to it has no effect. A sample reset that ends
less than two ``clk_fabric`` cycles after a fabric reset ends may set neither SRESET nor
SRESET_SEEN. The staging weights and RSHIFT take effect at the next LOAD. Writes in RUN are
accepted into staging.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_sample_n``
     - 100 ns, with both clocks running
     - state to STOPPED, every pipeline, the write time index, the written count, the load
       request, ``cap_ready``, ``req_ready`` and ``rec_valid``
     - active weights and R (reloaded by the next LOAD), staging, CTRL.RSHIFT
   * - ``rst_fabric_n``
     - 2 ``clk_fabric`` cycles
     - CTRL (so ENABLE falls), staging, grant, STATUS.SRESET_SEEN, ``ahb_hreadyout`` is high
     - the sample side, which drains and stops

``rst_sample_n`` is asserted asynchronously and released through a two-stage synchronizer, so
the sample side leaves reset at the second or third ``clk_sample`` edge after the pin rises.
In ``test_mode`` the pin drives the reset directly. The fabric side sees the sample reset
through a separate synchronizer, clears ENABLE and sets SRESET_SEEN. The 100 ns minimum
(4 ``clk_fabric`` cycles) ensures that this is seen. Software then rewrites the staging it
wants and sets ENABLE again, so the store never restarts with a half-written matrix.

``rst_fabric_n`` is used directly in the fabric domain. The first AHB transfer may start in the
first cycle after it rises and is taken normally.

A fabric reset alone clears ENABLE. The sample side sees it two or three cycles later:

* In RUN, frames and requests may still be accepted for up to three ``clk_sample`` cycles after
  ``rst_fabric_n`` falls. They are served normally with the unchanged active weights, then the
  state goes through DRAIN to STOPPED.
* In LOAD, a raised grant falls with the reset, and the sample side sees ENABLE low. The LOAD
  completes its handshake and goes to STOPPED, and a request still waiting for the grant is
  granted once the fabric side sees it again after the release. The LOAD does not enter RUN,
  even if the active copy was loaded from staging that the reset was clearing, unless it ends
  within three ``clk_sample`` cycles after the fall, and then the RUN case above applies.
* In DRAIN or STOPPED nothing changes beyond the state going to, or staying at, STOPPED.

No port accepts a transfer while the logic behind it is in reset. ``cap_ready`` and
``req_ready`` are low during a sample reset and stay low until RUN, and the AHB slave takes no
transfer during a fabric reset.

Reset cases in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset case is covered by a testbench run, named below by its plusargs. The bench compares
the ports with its own model of this specification, including the value of each returned
sample. Except in ``ahb``, a frame and a request bundle are offered in each cycle. A reset
therefore always falls in mid-traffic, and a frame and a bundle are offered in the first cycle
after each release. In ``sreset``, ``freset`` and the sweeps of ``resets`` all lanes ask in each
bundle.

The bench measures each reset pulse it applies. A run fails on a sample reset shorter than
100 ns or a fabric reset with fewer than two ``clk_fabric`` edges. A pulse that exceeds the
minimum by less than one cycle of its clock counts as a reset at the minimum length, and
``resets`` fails unless every sweep point below was one. ``+reset_early=1`` releases each
pulse one cycle early (the long power-on reset of the other runs is left as it is), and
``sreset``, ``freset``, ``both`` and ``resets`` then fail on the length check. The ports alone
do not show a shortened fabric reset, because all fabric flip-flops reset asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Case
     - Reset
     - Runs
     - What the run checks
   * - Alone
     - ``rst_sample_n``
     - ``+test=sreset``, ``+test=ahb``
     - Resets in RUN, 1 to 12 cycles after ENABLE is set, 1 to 4 cycles after it is cleared
       and in STOPPED, 100 to 600 ns long. ``cap_ready`` and ``req_ready`` are low during the
       reset, no ``rec_valid`` follows for a request accepted before it, STATE goes to STOPPED,
       SRESET is 1 while it lasts and SRESET_SEEN after it, ENABLE is cleared and a write of 1
       during the reset is lost. Staging and RSHIFT are kept, there is no RUN until ENABLE is
       written again, and the next LOAD takes the staging written meanwhile.
   * - Alone
     - ``rst_fabric_n``
     - ``+test=freset``
     - Resets in RUN and in a load. CTRL, staging and SRESET_SEEN are cleared,
       ``ahb_hreadyout`` is high and HRESP OKAY during the reset, and the sample side drains to
       STOPPED. After a reset in a load there is no RUN. A reset 0 to 5 cycles after ENABLE,
       while the request waits for its grant, followed by new staging and ENABLE with a new
       RSHIFT, gives a RUN with the new staging and RSHIFT.
   * - Mid-traffic
     - ``rst_sample_n``
     - ``+test=sreset``
     - The first reset falls in RUN. Frames and requests accepted before it are dropped, and
       after the restart a time index not written since the entry into RUN reads as 0.
   * - Mid-traffic
     - ``rst_fabric_n``
     - ``+test=freset``
     - Frames and requests accepted up to three cycles after the fall are served with the
       unchanged weights, then the state goes through DRAIN to STOPPED. A write offered during
       the reset is not taken.
   * - First cycle after the release, capture and request
     - ``rst_sample_n``
     - ``+test=sreset``, ``+test=resets +seed=2 +verilator+rand+reset+2``
     - The frame and bundle offered in the first cycle after the sample side leaves reset are
       not taken, nor any other before RUN. The first frame of the next RUN is taken at its
       first edge and gets time index 0.
   * - First cycle after the release, capture and request
     - ``rst_fabric_n``
     - ``+test=freset``, ``+test=resets ...``
     - The sample side is not in RUN after the release, so ready stays low and nothing is
       taken.
   * - First cycle after the release, AHB
     - ``rst_sample_n``
     - ``+test=resets ...``
     - At every sample reset of the sweeps, a STATUS read, a staging write and read and a CTRL
       read are queued at the release and start in the next ``clk_fabric`` cycle. STATE reads
       00, SRESET_SEEN reads 1 (reset alone), and the write completes with no wait state,
       because the grant has fallen with the load request.
   * - First cycle after the release, AHB
     - ``rst_fabric_n``
     - ``+test=freset``, ``+test=resets ...``
     - A write and reads start in the first cycle after the release and are taken. The first
       STATUS read shows STATE 00 and, for a fabric reset alone, SRESET_SEEN 0.
   * - Minimum length, alone
     - ``rst_sample_n``
     - ``+test=sreset``, ``+test=resets ...``
     - 100 ns in RUN (``sreset``) and at every cycle of a load and of a drain (``resets``),
       with the checks of the rows above.
   * - Minimum length, alone
     - ``rst_fabric_n``
     - ``+test=freset``, ``+test=resets ...``
     - Two cycles, in RUN and at every cycle of a load (``freset``), and at every cycle of a load
       and of a drain (``resets``).
   * - Minimum length, together
     - both
     - ``+test=resets ...``, ``+test=both +seed=1``, ``+test=both +seed=3 +test_mode=1``
     - Both fall together, 100 ns and two cycles (two to four in ``both``). The first transfer
       after the fabric release shows STATE 00, a write right after the sample release has no
       wait state, SRESET_SEEN reads 1 once the sample reset has been seen (it outlasts the
       fabric reset by two cycles), CTRL and staging read 0, and there is no RUN until a new
       ENABLE.
   * - Random start state
     - both
     - ``+test=resets +seed=2 +verilator+rand+reset+2``
     - Every flip-flop, SRAM word and uninitialized bench variable starts random. The block
       runs for four ``clk_fabric`` cycles with both resets high, then both fall together at
       their minimum lengths. Ready and ``rec_valid`` stay low from the second edge of the
       reset, CTRL, staging and STATUS read their reset values, and the run goes on from there.
   * - Random traffic and control state
     - both
     - ``+test=both +seed=1``, ``+test=both +seed=3 +test_mode=1``, ``+test=resets ...``
     - Four rounds each, in RUN, 0 to 25 cycles after ENABLE is set, 0 to 8 cycles after it is
       cleared or in STOPPED, at a random point of the ``clk_fabric`` cycle, then a normal run.
   * - Each cycle of a transfer between the clocks
     - each alone and both
     - ``+test=resets +seed=2 +verilator+rand+reset+2``
     - One reset per ``clk_sample`` cycle from the write that sets ENABLE to three cycles after
       the entry into RUN (26 points: the ENABLE synchronizer, the load request and grant
       synchronizers, the weight load and STATE from 00 to 11), and from the write that clears
       ENABLE to two cycles after STATUS shows STOPPED (37 points: ENABLE falling, STATE from
       11 to 00 and the drain). Every point has the checks of the rows above and restarts
       with new weights. The run fails if the load sweep does not start before the entry into
       RUN and end after it, or if the drain sweep does not start in RUN and end with nothing
       in flight.
   * - Each cycle of a weight load
     - ``rst_fabric_n``
     - ``+test=freset``
     - One reset per ``clk_sample`` cycle from the CTRL write to three cycles after the entry
       into RUN, with no RUN afterwards.

No reset case is a listed miss. The bench sees the synchronizers only at the ports, so a sweep
point is a ``clk_sample`` cycle counted from the CTRL write and not a synchronizer stage. The
point counts are those of the current RTL, where a load takes 22 cycles. A sample reset in
``test_mode`` is applied only in the ``both`` rounds of seed 3, and not swept.

Test modes
----------

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 20 MHz and the eight
chains shift. The SRAM chip selects are held inactive while ``scan_en`` is high. All clock
gates are opened by ``scan_en``. In ``func`` mode both are 0.
