Vilnius-PNC interface
=====================

Vilnius-PNC cancels display noise on the 64 pen-receive sense lines of one
controller. The front end delivers one sample of every line and two reference
words per sample period, and the block returns one 32-bit report per pen
symbol on a valid/ready stream. This note specifies what is seen at the ports
and registers of ``pnc_top``, and at the ports of the hardened partition
``pnc_part``, fully enough to verify the block from them. The reference model
(``model/pnc_model.py``) implements every arithmetic rule below bit for bit.

This note describes revision 2 of the block. Its differences from revision 1
are listed in the last section.

We call one sample of every line plus one reference word a *set*. Sets are
numbered n in the order in which the lanes process them.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_dsp
     - in
     - 1
     - 
     - main clock, 125 MHz
   * - clk_afe
     - in
     - 1
     - 
     - front-end clock, at most 31.25 MHz, may stop
   * - pclk
     - in
     - 1
     - 
     - APB clock, 50 MHz
   * - scan_clk
     - in
     - 1
     - 
     - shift clock, 50 MHz
   * - rst_dsp_n, rst_afe_n, presetn
     - in
     - 1 each
     - async
     - active-low resets of the three domains
   * - afe_s0_data .. afe_s3_data
     - in
     - 12
     - clk_afe
     - line sample, two's complement
   * - afe_s0_line .. afe_s3_line
     - in
     - 4
     - clk_afe
     - line index inside the bus, 0 to 15
   * - afe_s0_valid .. afe_s3_valid
     - in
     - 1
     - clk_afe
     - sample valid
   * - afe_ref_data
     - in
     - 24
     - clk_afe
     - [11:0] source-driver reference, [23:12] common-electrode reference
   * - afe_ref_valid
     - in
     - 1
     - clk_afe
     - reference word valid
   * - rpt_data
     - out
     - 32
     - clk_dsp
     - report word
   * - rpt_valid, rpt_last
     - out
     - 1 each
     - clk_dsp
     - word valid, last word of a frame
   * - rpt_ready
     - in
     - 1
     - clk_dsp
     - host takes the word
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB control
   * - apb_pwdata, apb_prdata
     - in, out
     - 32
     - pclk
     - APB data
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - APB completion and error
   * - disp_line, disp_frame
     - in
     - 1 each
     - async
     - display line and frame strobes, high and low for at least 3 clk_dsp
       cycles each
   * - scan_en, scan_mode
     - in
     - 1 each
     - static
     - 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 21
     - scan_clk
     - scan chains, bits 4k to 4k+3 in partition k; 16 clk_afe, 17 pclk and
       18 to 20 clk_dsp in the top

Front-end buses
---------------

Bus s(k) carries the 16 lines of partition k. Line index i on bus s(k) is
global line 16k + i. A set is delivered in 16 clk_afe cycles with valid, not
necessarily consecutive:

- The four sample buses run in lockstep. In every clk_afe cycle either no
  valid is high, or all four are high with the same line index.
- Line indices come in order 0 to 15. The reference word is valid in the same
  cycle as line 0, and in no other cycle.
- Inputs are sampled on the rising edge of clk_afe. clk_afe may stop after
  the edge that samples line 15 of a set, and the set is still processed.

Each bus and the reference word have their own FIFO of 8 entries into
clk_dsp. Set assembly in clk_dsp pops the five FIFOs together. An entry is a
set start when its line index is 0 (every reference entry is one). A set is
*discarded* when the four buses disagree on a line index, an index is not the
previous one plus 1, a line 0 arrives without a reference word or the
reverse. After any reset, overrun, discard or clear, assembly drops entries on
all five FIFOs up to the next set start. Each FIFO drops up to its own next
set start, so a bus out of step with the others can cost the following sets
too, until the four buses show a set start together.

A set *begins* when assembly pops its line 0. It is *complete* when line 15 is
popped. A complete set waits in the fill buffer until the lanes take it.

- A set that begins while the fill buffer still holds a complete set is
  dropped whole and counted in OVERRUNS.
- A set that begins while a tap clear is pending or running is dropped and
  counted in DISCARDS. A set that has begun and is not yet taken when a clear
  request reaches clk_dsp, complete or not, is dropped and counted in
  DISCARDS then.
- A discarded set is counted in DISCARDS.

The lanes take the waiting set in the cycle after they finish the previous
one, or at once if idle, so processing takes exactly 128 clk_dsp cycles a set
(256 at LANES = 2). The capacity is 125 MHz / 128 = 977 kS/s (488 kS/s at
LANES = 2). Sets offered every 32 clk_afe cycles (64 at LANES = 2) with
clk_afe at exactly clk_dsp / 4 are all processed, with no overrun. clk_afe
keeps its 31.25 MHz limit at LANES = 2.

Reference history and gain
--------------------------

The reference word of set n gives xs(n) = afe_ref_data[11:0] and
xc(n) = afe_ref_data[23:12], both signed 12-bit. The history holds the last 17
accepted words, xs(n) to xs(n-16) and xc(n) to xc(n-16); entries never filled
since rst_dsp_n are 0. A dropped or discarded set does not enter the history.

Tap k of a line (0 to 31) uses the reference value
r(n, k) = xs(n-k) for k < 16 and r(n, k) = xc(n-k+16) for k >= 16.

The power and gain of set n are

- P(n) = sum over j = 0 to 15 of xs(n-j)^2 + xc(n-j)^2 (unsigned, 28 bits)
- D(n) = max(P(n) + EPS, 1)
- g(n) = min(floor(2^32 / D(n)), 65535) (unsigned 16 bits)

and the update term broadcast with tap k of set n is

- gx(n, k) = sat16(floor(g(n-1) * r(n-1, k) / 2^MU_SHIFT))

where sat16 clamps to -32768..32767 and floor rounds toward minus infinity
(an arithmetic right shift). g before the first set after rst_dsp_n is 0.

Update enable
-------------

A *gap* is any reset of clk_dsp or clk_afe, any dropped or discarded set, any
tap clear, and any interval of more than GAP_LIMIT clk_dsp cycles between the
beginnings of two accepted sets. The interval is compared, when the later set
begins, with the GAP_LIMIT of the copy held in that cycle. The count h of
consecutive accepted sets is set to 0 at a gap and incremented (saturating at
31) for every set taken by the lanes, the current set included. A gap
restarts the count at the first set that begins after it, which counts 1; a
complete set already waiting keeps its place in the run. Set n applies tap
updates when

- CTRL.ADAPT_EN is 1,
- h is at least 17 with set n counted, so that x(n-16) to x(n) are
  consecutive, and
- set n has the same hop as set n-1.

Lane arithmetic
---------------

Every line has 32 taps w, signed 32-bit, held in the tap RAM of its lane at
address {hop[1:0], lane line[1:0], tap[4:0]}. Taps are 0 after the clear that
follows rst_dsp_n. For each line, set n computes, with d the line's sample:

- f(k) = r(n, k) * w(k)[31:16] (signed 12 x 16 bits)
- acc = sum of f(k) over k = 0 to 31 (signed 33 bits, exact)
- y = clamp(floor((acc + 2^13) / 2^14), -2048, 2047)
- res = d - y (signed 13 bits, exact)
- e = clamp(res - p, -4096, 4095)

where p is the line's pen estimate for set n (below), and w(k) are the values
read in set n, before its update. If set n applies updates, each tap is
written back as

- w(k) = clamp(w(k) + e_prev * gx(n, k), -2^31, 2^31 - 1)

with e_prev the error e of the same line in the previous processed set (0
after rst_dsp_n). Otherwise the taps are left unchanged. res goes to the
demodulator, and e is kept for the next set. A line's error reaches its tap 0
update within 5 clk_dsp cycles of the line's last accumulate.

Carrier
-------

Each hop h has a 16-bit phase ph(h), 0 after rst_dsp_n. Every set taken by
the lanes uses the phase of its own hop before the step, and then every ph(h)
steps by PINC(h) modulo 2^16. With a = ph[15:8], quadrant q = a[7:6] and
j = a[5:0], and the quarter table Q(i) = floor(511 sin(pi i / 128) + 0.5) for
i = 0 to 64:

- sin(a) = Q(j), Q(64 - j), -Q(j), -Q(64 - j) for q = 0, 1, 2, 3
- cos(a) = sin(a + 64 modulo 256)

cos_n and sin_n are signed 10-bit.

Symbols, hops and demodulation
------------------------------

A symbol is 2^L processed sets, L = 6 + min(SYMBOL.LENGTH, 2), so 64, 128 or
256 sets. The hop scheduler counts processed sets from rst_dsp_n. The set
that brings the count to a multiple of 2^L ends a symbol.

- Line and frame strobes are synchronized to clk_dsp and taken on their
  rising edge. A frame strobe restarts the line count at 0. When the line
  count after a frame strobe equals HOP_LINE (at the frame strobe itself for
  HOP_LINE = 0), a hop change is requested.
- Line strobes are counted only after a frame strobe, and the count
  saturates at 4095. A request is raised on the strobe that brings the count
  to the HOP_LINE of the copy held when the strobe is taken. A line strobe
  taken in the same cycle as a frame strobe is not counted.
- A requested hop change takes effect with the first set of the next symbol.
  Several requests before that set merge into one step.
  The scheduler steps its sequence index f (0 to 3, 0 after rst_dsp_n), and
  the hop becomes HOP_SEQ[2f+1:2f] with the new f. The hop after rst_dsp_n is
  0.
- For each processed set n and line, the demodulator integrates
  I += res * cos_n and Q += res * sin_n (signed, 32 bits). At the end of a
  symbol it outputs dem_i = floor(I / 2^L) and dem_q = floor(Q / 2^L) (signed
  24 bits) for the 16 lines of each partition, and clears I and Q.
- The pen estimate of a line is est_i = sat16(floor(dem_i / 2^8)) and
  est_q = sat16(floor(dem_q / 2^8)) of the last symbol that ended before set
  n (0 after rst_dsp_n). With CTRL.PEN_EN = 1,
  p = clamp(floor((est_i * cos_n + est_q * sin_n + 2^8) / 2^9), -2048, 2047),
  otherwise p = 0.

Position and report words
-------------------------

At every symbol end the top takes the 64 lines' dem_i and dem_q:

- m(L) = abs(dem_i) + abs(dem_q) (unsigned 25 bits) for global line L, or 0
  for a masked line (Line mask, below).
- The peak line pk is the lowest L with the largest m.
- mL = m(pk-1), or 0 at pk = 0. mR = m(pk+1), or 0 at pk = 63. A masked
  neighbour is then replaced as given under Line mask.
- den = m(pk) - min(mL, mR) and num = 128 (mR - mL).
- frac = 0 if den = 0, else sign(num) floor(abs(num) / den), so -128 to 128.
- pos = clamp(256 pk + frac, 0, 16383).

The report word of the symbol is written with CTRL.RPT_EN = 1:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31
     - PRESENT
     - m(pk) >= THRESH
   * - 30
     - BIT
     - dem_i of the peak line is negative
   * - 29:28
     - HOP
     - hop of the symbol
   * - 27:14
     - POS
     - pos
   * - 13:0
     - MAG
     - min(floor(m(pk) / 2^10), 16383)

THRESH and CTRL.RPT_EN are those of the copy held in clk_dsp when the word is
written.

One word per symbol and a shortest symbol of 64 sets give at most 255 words
in a 60 Hz frame at the full rate of 977 kS/s.

Line mask
---------

LINE_MASK0 and LINE_MASK1 hold one bit for each global line. Line L is bit L
of LINE_MASK0 for L < 32 and bit L - 32 of LINE_MASK1 otherwise, and a set
bit masks the line. The mask acts on the position search alone. A masked line
is still cancelled and demodulated, and its pen estimate p is formed as
before.

- A masked line counts as m(L) = 0 in the peak search, in PRESENT and in MAG.
  The lowest L still wins a tie.
- A masked neighbour of the peak takes the value of the other neighbour. With
  mL and mR formed as above, mL is replaced by mR where line pk - 1 is
  masked, and mR is replaced by mL where line pk + 1 is masked, both from the
  values before either replacement. A masked line already reads 0, so the
  value taken is 0 where the other neighbour is masked too or off the edge.
- num is therefore 0 whenever a neighbour of the peak is masked, and
  pos = 256 pk. With line 32 masked and the peak on line 31, for example,
  POS is 7,936 whatever m(30) is.
- With every line masked, every m(L) is 0, so pk = 0 and POS and MAG are 0.
  PRESENT is 1 only with THRESH = 0. BIT still gives the sign of dem_i of
  line 0, and HOP the hop of the symbol.

Each report uses one whole mask, the copy held in clk_dsp in the cycle in
which line 0 of the symbol's demodulated results reaches the position unit.
That happens after the symbol's last set ends and before its report word is
written. A mask copy that lands before the last set ends is therefore used by
that symbol, and one that lands after the report word is written is used from
the next symbol on. A copy that lands in between is listed under Where
requests meet.

The two words are written by separate accesses and can reach clk_dsp in
separate copies, so a symbol may see the new value of one word with the old
value of the other. Software must therefore set new mask bits before it
clears old ones. To move the mask from line 31 to line 32, it writes
LINE_MASK1 = 0x1 first and LINE_MASK0 = 0 second, so that a symbol between
the two copies has both lines masked rather than neither.

Report stream and frames
------------------------

Two 256-word buffers alternate. Reports are written into the fill buffer, and
the read side sends the other.

- A word is taken when rpt_valid and rpt_ready are both high at a rising
  edge of clk_dsp. rpt_valid stays high, and rpt_data and rpt_last stay
  stable, until the word is taken.
- A frame strobe makes a swap pending. The swap is decided in the first cycle
  in which no report word is being written:

  - the fill buffer holds no word: no swap, nothing is sent;
  - the read side is free (it has sent the word with rpt_last, or has nothing
    to send): the buffers swap, and the read side sends the filled words in
    order, with rpt_last on the last one;
  - otherwise the filled words are dropped, FRAME_DROPS counts one, and the
    fill buffer starts again empty.

- A report that finds the fill buffer holding 256 words is dropped. The first
  such drop in a buffer counts one in TRUNCATIONS.
- rpt_valid is low while clk_dsp is in reset and until a frame has swapped.

APB registers
-------------

The slave follows AMBA APB with wait states. apb_prdata, apb_pready and
apb_pslverr come from registers. Every access completed in the pclk domain,
unmapped addresses included, has one wait state: apb_pready is high in the
second cycle of the access phase. An access to clk_dsp state
(STATUS, CMD and the counters) is carried to clk_dsp by a handshake and
completes within 16 pclk cycles. Unmapped addresses complete with PSLVERR;
reads of them return 0. Writes to read-only registers and reads of CMD have
no effect and return 0, without PSLVERR, and complete in the pclk domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x504E4302
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x7
     - [0] ADAPT_EN, [1] PEN_EN, [2] RPT_EN
   * - 0x008
     - MU_SHIFT
     - RW
     - 6
     - [3:0] step-size shift
   * - 0x00C
     - EPS
     - RW
     - 0x400
     - [23:0] added to P before the division
   * - 0x010
     - SYMBOL
     - RW
     - 0
     - [1:0] LENGTH, symbol of 64 x 2^min(LENGTH, 2) sets
   * - 0x014
     - HOP_SEQ
     - RW
     - 0xE4
     - [7:0] hop sequence, 2 bits per step
   * - 0x018
     - HOP_LINE
     - RW
     - 0
     - [11:0] line count after the frame strobe at which the hop changes
   * - 0x01C
     - GAP_LIMIT
     - RW
     - 0x200
     - [11:0] longest interval between set beginnings, clk_dsp cycles
   * - 0x020 to 0x02C
     - PINC0 to PINC3
     - RW
     - 0x2000, 0x2800, 0x3000, 0x3800
     - [15:0] carrier phase step per set of hop 0 to 3
   * - 0x030
     - THRESH
     - RW
     - 0x1000
     - [24:0] presence threshold on m(pk)
   * - 0x034
     - LINE_MASK0
     - RW
     - 0
     - [31:0] mask of lines 0 to 31
   * - 0x038
     - LINE_MASK1
     - RW
     - 0
     - [31:0] mask of lines 32 to 63
   * - 0x040
     - CMD
     - WO
     - 
     - [0] CLEAR, [1] ONE_HOP, [5:4] HOP
   * - 0x044
     - STATUS
     - RO
     - 0
     - [0] CLEAR_BUSY, [2:1] current hop
   * - 0x048
     - SETS
     - RO
     - 0
     - sets processed, wraps at 2^32
   * - 0x04C
     - OVERRUNS
     - RO
     - 0
     - sets dropped because the fill buffer was full
   * - 0x050
     - DISCARDS
     - RO
     - 0
     - sets discarded by assembly or dropped by a clear
   * - 0x054
     - FRAME_DROPS
     - RO
     - 0
     - filled frames dropped at a swap
   * - 0x058
     - TRUNCATIONS
     - RO
     - 0
     - buffers that reached 256 words and dropped a report

Configuration registers (0x004 to 0x038, the line mask included) live in the
pclk domain and read back their written value in the fields given, and 0 in
all other bits. clk_dsp holds a copy of all of them, replaced as one set
after every configuration write, after presetn releases and after rst_dsp_n
releases. A copy reaches clk_dsp within 16 pclk cycles of the write
completing, and sets taken by the lanes after that use it. A set takes
CTRL.ADAPT_EN, CTRL.PEN_EN, MU_SHIFT, EPS, SYMBOL.LENGTH, HOP_SEQ and PINC0 to
PINC3 from the copy held when the lanes take it, and keeps them to its end, so
a copy that lands while a set is processed acts from the next set taken. The
other fields act at their own events: GAP_LIMIT when a set begins (Update
enable), HOP_LINE at a line or frame strobe (Symbols, hops and demodulation),
THRESH and CTRL.RPT_EN when a report word is written (Position and report
words), and the line mask once per symbol (Line mask).

A CMD write with CLEAR = 1 requests a tap clear: all 512 words of every tap
RAM, or with ONE_HOP = 1 the 128 words of hop HOP. The clear starts once the
set in progress has drained, 153 clk_dsp cycles after the lanes took it (281
at LANES = 2), or at once with the lanes idle. From its start,
STATUS.CLEAR_BUSY is 1 and new sets are dropped for 529 cycles, or 145 for
one hop: the clear's 512 or 128 cycles in the partitions and the interface
registers around them. STATUS.CLEAR_BUSY is 1 from the accepted write until
the clear ends, and during the clear that follows rst_dsp_n. A clear changes
only the taps and the count h; the errors, gain, history, integrators and pen
estimates keep their values. A CMD write while a clear is pending or running
completes with PSLVERR and has no effect. The counters are 32 bits, cleared
by rst_dsp_n alone, and saturate at
2^32 - 1 except SETS, which wraps.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer of that domain. A reset of one
domain reaches another only through the other domain's own synchronizer, as a
synchronous flush of the crossing. No register copy and no apb_prdata is
cleared by another domain's reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - seen by the other domains
   * - rst_dsp_n
     - 48 ns
     - all clk_dsp logic and the partitions, counters, history, carrier
       phases, hop, report buffers; then clears the tap RAMs (512 cycles)
     - FIFO write sides are flushed and hold until clk_dsp has seen the flush;
       a pending APB access to clk_dsp state ends with PSLVERR; accesses to
       clk_dsp state end with PSLVERR until the reset has released; the
       configuration is sent again after release
   * - rst_afe_n
     - 64 ns with clk_afe running
     - capture registers and FIFO write sides
     - FIFO read sides and set assembly are flushed, the set in assembly is
       discarded and counted in DISCARDS
   * - presetn
     - 40 ns
     - APB registers to their reset values, a pending access
     - the clk_dsp side of the register handshakes is flushed; the reset
       values are sent to clk_dsp after release

With clk_afe stopped, its side stays in reset until its second edge after
restart. The FIFO read sides stay in flush until a status bit, synchronized
from clk_afe, shows that the write pointers have been cleared, so a reset of
clk_dsp alone with clk_afe stopped leaves no stale entry behind. Samples
offered while either side of the FIFOs is in reset or flush are ignored, and
the first set accepted afterwards is the first whose line 0 is sampled after
the flush ends.

While presetn is low apb_pready is low. The release passes a two-stage
synchronizer and reaches the registers on the second rising pclk edge after
presetn rises. An access whose setup phase ends on the first of these edges
therefore completes normally with exactly one wait state more than usual, and
an access that starts later sees no delay. This holds when presetn rises at
least the synchronizer's recovery time ahead of that edge, as from a reset
controller in the pclk domain. A release inside that window can delay the
registers, and that access, by one more pclk cycle. An access to clk_dsp state
ends with PSLVERR until the release of rst_dsp_n has passed both
synchronizers, at most 2 clk_dsp and 3 pclk cycles after it. While rst_dsp_n
is low, and for 528 clk_dsp cycles after the release has passed the
synchronizer, sets are dropped; sets beginning during the clear count in
DISCARDS. In shift mode, scan_mode holds the synchronized resets inactive.

Shift leaves arbitrary values in every register and RAM, the configuration
registers included. Functional use after shift therefore starts like power-up:
scan_en and scan_mode fall while clk_dsp, clk_afe, pclk and scan_clk are low
(clk_afe may be stopped), and rst_dsp_n, rst_afe_n and presetn are asserted
in the same step. After the releases and the tap clear, the reports are those
of a block that was never shifted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write of a configuration register while its copy is in transfer
     - the transfer in flight completes; a second transfer follows, and the
       copy ends at the last written value
   * - APB read of a counter in the cycle that it counts
     - either value; the order is free
   * - CMD clear while a set is in progress
     - the clear waits for the set to drain (its last write-back); the set
       completes with its updates
   * - CMD clear while a clear is pending or running
     - PSLVERR, no effect
   * - report write and frame swap in one cycle
     - the word goes into the old fill buffer; the swap follows
   * - frame strobe while a swap is pending
     - one swap
   * - frame swap while the host stalls rpt_ready
     - the new frame is dropped and counted; the stream keeps valid/ready
   * - hop request in the cycle that the next symbol starts
     - the order is free: the change takes that symbol or the next
   * - rst_dsp_n during an APB access to clk_dsp state
     - the access ends with PSLVERR
   * - presetn during a configuration transfer
     - the copy takes the reset values sent after release
   * - line-mask copy landing after a symbol's last set ends and before its
       report word is written
     - the order is free, and the report uses the old or the new mask whole,
       never a mix of the two
   * - configuration copy landing while a set is processed
     - the set keeps the values of its take; the sets taken after the copy
       use it
   * - configuration copy landing in the cycle in which the lanes take a set
     - the order is free, and the set uses the old or the new copy whole
   * - THRESH or RPT_EN copy landing after a symbol's last set ends and
       before its report word is written
     - the order is free
   * - line strobe and frame strobe rising within one clk_dsp cycle of each
       other
     - the order is free: the line strobe counts toward the frame before,
       toward the new frame, or not at all

Partition ports
---------------

``pnc_part`` serves 16 lines of one bus. It is driven by the top only, and
every port is registered at the pin on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing and meaning
   * - clk, rst_n
     - in
     - 1
     - clk_dsp (scan_clk in shift); rst_n from the top's synchronizer, no
       second synchronizer
   * - smp_valid, smp_line, smp_data
     - in
     - 1, 4, 12
     - one sample per cycle into the fill buffer
   * - smp_set_done
     - in
     - 1
     - pulse: the fill buffer holds a complete set
   * - ref_start
     - in
     - 1
     - pulse: the lanes take the fill buffer and start a set
   * - ref_x, ref_gx, ref_tap, ref_hop, ref_update_en
     - in
     - 12, 16, 5, 2, 1
     - values of tap k held for the 4 cycles from ref_start + 4k (8 and 8k at
       LANES = 2); taken in the last of them (multicycle 4 for setup, 3 for
       hold)
   * - ref_symbol_end
     - in
     - 1
     - pulse with ref_start: this set ends a symbol
   * - ref_clear, ref_clear_sel
     - in
     - 1, 3
     - pulse: clear all hops ([2] = 1) or hop [1:0]; sel stable until done
   * - car_cos, car_sin
     - in
     - 10 each
     - carrier of the set, stable from ref_start to the next ref_start
   * - cfg_pen_en, cfg_sym_sel
     - in
     - 1, 2
     - CTRL.PEN_EN and SYMBOL.LENGTH of the set, taken by the top when the
       lanes take the set; they change before the set's ref_start and hold
       until the next set's
   * - dem_valid, dem_line, dem_i, dem_q
     - out
     - 1, 4, 24, 24
     - 16 cycles after a symbol end, lines 0 to 15

The top keeps ref_start at least 128 cycles apart (256 at LANES = 2), sends
no sample between smp_set_done and the following ref_start, sends ref_start
no earlier than the cycle after smp_set_done, and starts no set during a
clear. A clear
takes 512 or 128 cycles from the cycle after ref_clear, and one of 512 cycles
follows every release of rst_n. The dem words of a symbol start within 64
cycles after the last set of the symbol ends.

Differences from revision 1
---------------------------

Revision 1 is the block of release 1.1. Revision 2 changes the register block
and the position unit of the top alone.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - ID
     - 0x504E4301
     - 0x504E4302
   * - 0x034 and 0x038
     - unmapped: a read returns 0 and a write has no effect, both with
       PSLVERR
     - LINE_MASK0 and LINE_MASK1, RW, reset 0, complete without PSLVERR
   * - configuration copy to clk_dsp
     - sent after a write of 0x004 to 0x030
     - also sent after a write of LINE_MASK0 or LINE_MASK1, and carries the
       mask
   * - apb_pwdata[31:25]
     - read by no register
     - written into bits 31:25 of LINE_MASK0 and LINE_MASK1 (lines 25 to 31
       and 57 to 63)
   * - peak search, PRESENT, MAG and POS
     - every line counts
     - masked lines read 0, and a masked neighbour of the peak takes the
       value of the other neighbour

The ports, the partitions and their ports, the timing, the resets, the report
format, and every other register with its reset value are as in revision 1.
With both mask registers at 0, as after presetn, revision 2 gives the same
reports as revision 1.
