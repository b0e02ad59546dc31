Rangeley-EIA block specification
================================

Rangeley-EIA is the link error injector and analyzer of the protocol tester
ASIC. It sits between the SerDes row and the fabric and carries four lane
streams. Each stream arrives on a receive port, is decoded, aligned to its
Reed-Solomon codewords and checked, has errors injected from a pattern table,
gets its parity regenerated, is encoded again and leaves on a transmit port.
A trigger and capture section watches every lane and records it in SRAM, which
the fabric reads over AHB-Lite. The block is one flat ASAP7 level,
``rangeley_eia``, closed at 1,125 MHz in the SS corner (0.63 V, 100 C).

The block does not know the direction of a lane, so the four lanes are
identical. Two lanes each way (symmetric operation) and three one way with one
the other (asymmetric operation) look the same to it.

Ports and registers are specified in :doc:`interface`. This document covers
the function, the clocking, the floorplan and the budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Clocks
   * - clk_g4
     - pin, south edge middle
     - 1,125 MHz
     - the Gen 4 branch of the clock mux
   * - clk_g3
     - pin, south edge middle
     - 625 MHz
     - the Gen 3 branch of the clock mux
   * - clk_dp
     - output of the clock mux
     - 1,125 or 625 MHz
     - all lane logic, pattern tables, capture write ports, trigger sequencer
   * - hclk
     - pin, north edge middle
     - 250 MHz
     - AHB-Lite slave, hclk registers, capture read ports
   * - scan_clk
     - pin, north edge
     - 100 MHz
     - every scan flop, in shift mode only

clk_g4, clk_g3 and hclk are asynchronous to each other. Both synthesizer
outputs run all the time, so the generation can be changed without relocking.

There are three modes on one layout, each with its own SDC file:
``gen4`` (clk_dp from clk_g4), ``gen3`` (clk_dp from clk_g3) and ``shift``
(scan_mode and scan_en held at 1, scan_clk on every scan flop).

Clock mux
~~~~~~~~~

The clock mux (``cell_clock_mux``, instance ``u_clock_mux``) sits at the
centroid of the clk_dp sinks (see Clock tree). It has three branches, each an ICG, joined by one
OR gate, so scan_clk adds no stage to the functional root. The two functional
branches use the same cells, placed mirrored, so their insertion delays match.

The select comes from the rate register in clk_dp (``rate_gen3``, 0 for
Gen 4). Each functional branch synchronizes the select in its own source
clock (three stages) and enables its ICG only after it has seen the other
branch's enable low (also three stages). scan_mode holds both functional
enables low and enables the scan branch. The mux flops have no reset and are
off the scan chains. From any start state the mux settles to one running
branch, because each enable only follows the select and waits for the other
to drop. dp_resetn acts on the mux only through the rate register, which it
returns to Gen 4 in the same clk_dp cycle that clears the lanes. The lanes
are therefore in reset, with every phy_tx valid low, before the clock stops
for the switch. The rate register takes its reset value only once the mux has
settled from its last switch, which clk_dp shows by a fifth edge after the
change. Without that rule a dp_resetn in the first few cycles after a rate
change would turn the select back while the synchronizers still carry the
first change, and both branches could open together.

A change of branch stops clk_dp for up to about 10 ns (three cycles of the
old clock to drop its enable, then three of the new one to raise the other).

The hclk root has a test mux (``cell_test_mux``, instance ``u_hclk_mux``)
that gives it scan_clk when scan_mode is 1.

Synchronizers and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every synchronizer is a ``cell_sync`` wrapper. Into clk_dp, clk_g4 and clk_g3
it has three stages. At 1,125 MHz the first stage has under 0.9 ns to
resolve, and a third stage brings the failure rate of each crossing well below
one in the life of the part. Into hclk it has two stages, since the 4 ns
period leaves ample resolution time.

ASAP7's scan flops have no reset pin, so each domain uses a synchronized
reset synchronously. A reset synchronizer (``cell_reset_sync``) is a
synchronizer of the pin level: assertion and release both take effect after
the stage count.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Synchronized in
     - Minimum low time
   * - hresetn
     - the hclk domain
     - hclk (two stages); the AHB address phase also takes it directly
     - 16 ns (4 hclk cycles)
   * - dp_resetn
     - the clk_dp domain, and through the rate register the clock mux
     - clk_dp (three stages), hclk (two stages, for the slave's view)
     - 32 ns (8 hclk cycles)

Both resets may be asserted at any time and asynchronously. Their release at
the pin must meet the input timing of the clock that samples them first,
which the fabric's reset logic gives as it does for every AMBA slave.

hresetn
~~~~~~~

hresetn clears the AHB-Lite slave, the hclk registers, the hclk side of the
handshakes and the hclk capture flags. The lanes keep running on the
configuration that they hold in clk_dp, and injection, capture and the
trigger sequencer go on. A four-phase request that was raised when hresetn
asserted is dropped. The address, data and write flag held for it have no
reset and change only while request and acknowledge are both low, so the
datapath sees either no request or a request with the intended data. A write
that was in flight can therefore land or not, but never with other data. This
holds when the master keeps HWDATA valid through the whole data phase, as a
registered AHB-Lite master does, since the held data is loaded from it.

The AHB-Lite address-phase register takes hresetn straight from the pin as a
synchronous clear, timed like the other AHB-Lite inputs. A transfer issued in
the first cycle after hresetn rises is recorded there, and HREADYOUT stays low
until the synchronized reset has ended, so the transfer completes normally.
While hresetn is low HREADYOUT is high and HRESP is OKAY.

The minimum length covers the two-stage synchronizer, one cycle to apply it,
and one cycle of margin.

dp_resetn
~~~~~~~~~

dp_resetn clears the whole clk_dp domain: lane registers and counters, the
delay lines, gearboxes, aligners, injectors, match units, capture control and
the trigger sequencer. The pattern tables and capture SRAMs keep their
contents. The rate register returns to Gen 4, which switches the clock mux if
Gen 3 was selected.

* phy_tx valid of every lane is low from the fourth clk_dp edge after
  dp_resetn falls (three synchronizer stages, then the reset edge), and stays
  low until the first word received after the reset reaches the transmit
  pins.
* The receive ports ignore phy_rx valid while the clk_dp domain is in reset.
* From the first hclk cycle in which the slave sees dp_resetn low (two hclk
  stages), every AHB-Lite access that needs the datapath (all registers from
  0x1000, the pattern tables and the capture windows) gets ERROR, and a
  transfer that is waiting for the datapath ends with ERROR. The hclk capture
  flags are cleared and STATUS.config_lost is set. In Gen 3 the slave can see
  the reset before the clk_dp domain enters it, so a write that ends with
  ERROR this way may or may not have taken effect. This matters for the
  pattern tables, which keep their contents through the reset.

The minimum length of 32 ns covers, in the worst case of Gen 3, four clk_g3
cycles for the clk_dp synchronizer and reset edge (6.4 ns), the mux switch to
clk_g4 (about 10 ns), and three hclk cycles for the slave to see the reset
(12 ns), with margin.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each acts as described alone. The order of release is free. A datapath
access made after hresetn ends but while the slave still sees dp_resetn gets
ERROR. One made after the slave has seen dp_resetn released but before the
clk_dp domain has left reset is served once it has, because the clk_dp side
acts on a rising request and its request synchronizer resets to 0.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - datapath access (lane configuration, commands, rate select, counter
       snapshots, pattern tables)
     - hclk to clk_dp and back
     - four-phase request and acknowledge, held address, data and response
   * - rate select at the mux
     - clk_dp to clk_g4 and clk_g3
     - synchronizer in each source clock
   * - capture done, trigger flag
     - clk_dp to hclk
     - synchronizer
   * - capture window pointer and count
     - clk_dp to hclk
     - held data, loaded when the synchronized done rises
   * - capture memory
     - written on clk_dp, read on hclk
     - reads only while done is set
   * - resets
     - pins to each clock
     - reset synchronizer

The datapath access handshake is shared by all datapath registers. It is
four-phase: the hclk side loads address, write data and the write flag, then
raises the request. The clk_dp side acts only on a rising request, performs
the access, loads the read data and the response, and raises the
acknowledge. The hclk side ends the AHB-Lite transfer when it sees the
acknowledge, and drops the request. The clk_dp side then drops the
acknowledge, and the hclk side raises no new request until it has seen the
acknowledge low. Each side's held registers change only while its own
handshake signal is low. The round trip is about four clk_dp and three hclk
cycles, so a datapath access takes 4 to 8 wait states (5 measured in Gen 4
and 6 or 7 in Gen 3).

Lane datapath
-------------

The transmit stream is the receive stream on a fixed delay line, with
corrections merged into it. Every stage carries the valid bit, so phy_tx
valid is phy_rx valid delayed by the latency, and every bit leaves on the wire
on which it arrived. Beside the delay line an analysis path turns the stream
into aligned words of six symbols for the syndrome check, the match units and
capture. A correction path works out, from the event items and the codeword
position of each receive word, which of its bits change. Injected errors and
the parity change they need do not depend on the data, so the correction for
a word is ready before the word reaches the merge stage, whatever the
codeword offset and however the gaps in valid fall.

.. list-table::
   :header-rows: 1

   * - Stage
     - Gen 4
     - Gen 3
   * - 0
     - rx_port: register at the pins, 28 trits and valid
     - 40 bits on data[39:0]
   * - 1
     - trit_decoder, four copies: 7 trits to 11 bits, raw trits kept
     - delay
   * - 2 to 5
     - delay, while the correction for the word is formed
     - delay
   * - 6
     - symbol correction: XOR on the 44 decoded bits
     - XOR on the 40 bits
   * - 7, 8
     - trit_encoder, four copies: a group that stage 6 changed is encoded
       again, every other group keeps its raw trits
     - delay
   * - 9
     - trit errors
     - delay
   * - 10
     - tx_port: register at the pins
     - register at the pins

Latency
~~~~~~~

A word presented at the receive pins in cycle t is sampled at the end of
cycle t by stage 0 and passes ten more registers, so it is presented at the
transmit pins in cycle t + 11. The latency is 11 cycles in both generations,
one under the limit of 12, and does not depend on the codeword offset or on
gaps in valid. The spare cycle is kept for a timing fix.

Bit order
~~~~~~~~~

A lane stream is a sequence of bits, numbered from 0 in the order they
arrive.

* Gen 3: data[i] of a receive word is bit i of the word.
* Gen 4: data[14g+13:14g] holds group g (g = 0 to 3) of the word, and
  data[14g+2j+1:14g+2j] holds trit j of that group. The 11 decoded bits of
  group g are bits 11g to 11g+10 of the word, least significant first. A
  Gen 4 receive word carries 44 bits.
* An RS symbol is 8 consecutive bits, least significant first. An aligned word
  is 48 consecutive bits of a codeword, with symbol m of the word in bits
  [8m+7:8m].

11b/7T code
~~~~~~~~~~~

A trit is coded on two wires as 2'b00 = 0, 2'b01 = 1 and 2'b10 = 2. The code
2'b11 is unused. A group of 7 trits t0 to t6 has the value
v = t0 + 3 t1 + 9 t2 + 27 t3 + 81 t4 + 243 t5 + 729 t6. The encoder maps an
11-bit value v to the 7 base-3 digits of v. Of the 2,187 patterns of legal
trits, the 139 with v of 2,048 or more are unused.

The decoder flags a code violation when a trit carries 2'b11 or v is 2,048 or
more, and then gives the group the value 0. Examples: trits (1,0,0,0,0,0,0)
decode to 1, (2,2,2,2,2,2,2) has v = 2,186 and decodes to 0 with a violation,
and 11'h7FF (2,047) encodes to (1,1,2,0,1,2,2), trit 0 first.

A group that no correction changes keeps its raw trits, so unused patterns
and the unused code pass through unchanged. A group that a symbol correction
changes is encoded from its decoded value XOR the correction, so a group with
a violation starts from 0.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Symbols are elements of GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha = 0x02.

.. list-table::
   :header-rows: 1

   * - Generation
     - Code
     - Parity symbols r
     - Generator g(x)
     - Aligned words per codeword
   * - Gen 4
     - RS(252,250)
     - 2
     - (x + 1)(x + alpha)
     - 42
   * - Gen 3
     - RS(198,194)
     - 4
     - (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
     - 33

Symbol c_0 is sent first. The codeword polynomial is
C(x) = c_0 x^(n-1) + c_1 x^(n-2) + ... + c_(n-1), with the k data symbols
first and the r parity symbols last. The syndromes are S_j = C(alpha^j) for
j = 0 to r-1, and a codeword is good when all are zero.

rs_syndrome takes six symbols a cycle and updates each syndrome by
S_j <- S_j alpha^(6j) + sum over m of c_(6w+m) alpha^(j(5-m)) for aligned
word w. rs_encoder has the same structure with four syndromes and four parity
symbols, of which Gen 4 uses two.

Parity regeneration
~~~~~~~~~~~~~~~~~~~

The re-encoder is linear. Let E(x) be the pre-parity error pattern of a
codeword, written as a codeword polynomial with errors at data positions only.
The parity change P(x), of degree below r, is the remainder E(x) mod g(x), so
E + P is a codeword. It is XORed into the received parity symbols. Because
the code is linear, the result equals the codeword that a full encoder would
build from the corrupted data whenever the received codeword was good. When
the received codeword had link errors, they stay visible to the far end.

P is found from the syndromes of E. It is the polynomial of degree below r
with P(alpha^j) = E(alpha^j) for j = 0 to r-1, a fixed r by r Vandermonde
system, so P is a constant linear map of the syndromes. Parity symbol
c_(n-1-i) receives the coefficient of x^i.

Codeword alignment
~~~~~~~~~~~~~~~~~~

rx_gearbox packs the decoded bits (44 or 40 a valid word) into 48-bit aligned
words. codeword_aligner holds the codeword offset o, the position of codeword
boundaries in the lane stream modulo the codeword length (2,016 bits in
Gen 4, 1,584 in Gen 3). Stream bits are counted from the first valid receive
word after dp_resetn, a rate change or a write of ALIGN.

* A write of ALIGN, a rate change and dp_resetn start a hunt at
  o = ALIGN.start modulo the codeword length (0 after reset).
* While hunting, the aligner checks each codeword at the current offset. After
  each codeword with a non-zero syndrome it slips one bit (o + 1). The
  syndrome is known only after the next codeword has started at the old
  offset, so that codeword is not checked, and the next codeword checked
  starts n + 1 bits after it. After ALIGN.lock_count good codewords in a row
  the lane is locked.
* While locked, a bad codeword does not slip. After ALIGN.unlock_count bad
  codewords in a row the lane unlocks and hunts again from the current
  offset. The codeword that unlocks the lane does not slip.

Unlocking aborts injection (INJ_STATUS.aborted).

The aligner decides on a codeword four cycles after the receive word that
completes it is sampled. For a word sampled at the end of cycle t, locked and
the offset change at the end of cycle t + 4, and a slip moves the position of
every word sampled from the end of cycle t + 5 on. ALIGN_STATUS shows the
decision from cycle t + 5, and bit 54 of the capture words completed by
receive words sampled at the end of cycle t + 2 or later.

A restart drops the end of the old hunt. The aligned words that receive words
sampled in its last three cycles would complete give no capture words, and
a codeword that ends in one of them is not counted. In the new hunt's first
aligned word, the bits that lie before stream bit 0 read 0. A codeword that
began before stream bit 0 is not checked, and bit 56 of its last capture word
is not defined. Every codeword that begins at or after stream bit 0 is
checked.

The codeword position of a receive word is p = (b - o) mod n, where b is the
stream number of its first bit and n the codeword length in bits. Its bits
are codeword bits p to p + 43 (or p + 39), which run on into the next codeword
when they pass n.

Events
~~~~~~

The pattern table of a lane holds 256 entries of 64 bits. The injector reads
them in table order from entry 0 while injection runs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - 0 ends the list
   * - 62:61
     - type
     - 0 symbol before parity regeneration, 1 symbol after it, 2 trit step,
       3 trit set to the unused code
   * - 47:32
     - codeword
     - codeword count, from codeword 0 of the injection
   * - 26:16
     - position
     - first symbol (0 to n-1) or first trit of the event
   * - 12:8
     - burst
     - number of consecutive symbols or trits, 0 counts as 1
   * - 7:0
     - mask
     - XOR mask for symbols; for a trit step, mask[1:0] is the step (0 to 2,
       3 counts as 0)

Other bits are reserved and written 0.

Entries are sorted by codeword count. At most four events apply to one
codeword. A fifth entry with the same count, or an entry whose count is below
that of the codeword being prepared, is skipped and sets
INJ_STATUS.overflow. The list ends at the first entry with valid 0 or after
entry 255, and INJ_STATUS.done is then set once the last event has been
applied.

Codeword 0 of an injection is the third codeword to begin at stage 1 in the
cycles after the one in which START reaches the injector. The two codewords before it give the injector
time to read the events and compute the parity. A codeword begins at stage 1
in the cycle when the receive word there holds its first bit.

* Symbol before parity (type 0): symbols position to position + burst - 1 are
  XORed with the mask, except those at parity positions (k and above), which
  are left alone. The parity change for these errors is XORed into the parity
  symbols.
* Symbol after parity (type 1): the same symbols, parity positions included,
  are XORed with the mask after the parity change, and no parity follows.
* Trit step (type 2): trits position to position + burst - 1 each step by
  mask[1:0] modulo 3 at stage 9. A trit that carries the unused code keeps it.
* Trit unused code (type 3): the same trits are set to 2'b11 at stage 9.

Bursts stop at the end of the codeword. Trit positions count from trit 0 of
the group that contains the codeword's first bit. Group q / 7 from that one
holds trit q, at trit q mod 7 of the group. The trits of a codeword are those
of every group that holds any of its bits, so trit bursts stop at the end of
the group that holds its last bit. When a codeword boundary falls inside a
group, that group is the last group of one codeword and group 0 of the next,
so trit events of both codewords can act on it, and their steps add. A
boundary on a group edge shares no group. Trit events apply in Gen 4 only. In Gen 3 they are skipped
and not counted.

Example: a Gen 4 codeword with p = 0 at a word's bit 3 starts 3 bits into
group 0 of that word. Trit 0 is trit 0 of group 0 of that word, and trit 7 is
trit 0 of group 1.

Corrections act on valid words only. Gaps in valid move nothing: a codeword
simply takes longer to pass.

START while injection runs is ignored. STOP ends injection after the current
codeword and sets aborted. Injection starts only while the lane is locked.
While it runs, every pattern table access gets ERROR.

Analysis path and capture word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each aligned word becomes a 64-bit capture word, given to the match units and
to capture.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - six received symbols, as aligned
   * - 53:48
     - word index in the codeword (0 to 41, or 0 to 32)
   * - 54
     - lane locked, as the aligner holds it when the word is aligned
   * - 55
     - a receive word that gave bits to this word had a code violation
   * - 56
     - last word of a codeword whose syndrome is not zero
   * - 57
     - injection running
   * - 63:58
     - codeword sequence number modulo 64, counted at the aligner

The syndrome is always taken on the received stream, so injected errors are
never counted as link errors.

A slip puts n + 1 bits into the codeword in which it takes effect, so they do
not fill whole aligned words. The capture words of that codeword are not
defined, and one word index can repeat.

Rate change
~~~~~~~~~~~

A write of RATE with a new value starts this sequence in clk_dp:

1. every lane ignores receive valid;
2. after 16 cycles the delay lines are empty and phy_tx valid is low;
3. the gearboxes, aligners (to hunting at ALIGN.start), injectors (aborted
   if running) and stream bit counts are cleared;
4. RATE_STATUS[0] changes and the clock mux switches;
5. after 16 cycles of the new clock the lanes take receive valid again.

phy_tx valid stays low until the first word of the new generation reaches
the transmit pins. Capture stays armed. RATE_STATUS.busy is set from the write
to the end of step 5. A write of RATE with the value it holds does nothing.

Trigger and capture
-------------------

Match units
~~~~~~~~~~~

Each lane has MATCH_UNITS match units (planned 4, allowed 2 to 6). A unit
compares each valid capture word with its value where its mask bit is 1,
counts matches, and gives a one-cycle hit when the count reaches its target
(0 counts as 1). The count then starts again from 0. A unit counts only while
its enable bit is set. Writing the unit's COUNT register clears its count.

Trigger sequencer
~~~~~~~~~~~~~~~~~

The sequencer is shared and runs on clk_dp at the die centre. It has four
states. State s waits for SEQ_COUNT[s] cycles (0 counts as 1) in which any
hit named in SEQ_SELECT[s] occurs (bit 6L + u for unit u of lane L; several
hits in one cycle count once). It then moves on, and the state named by
SEQ_CTRL.last fires the trigger instead. Arming starts it at state 0. The
trigger goes to all four capture controllers in the same cycle, sets the
sticky trigger flag and disarms the sequencer. SEQ_CTRL.force fires it at
once, armed or not. Writing arm as 0 has no effect, so an armed sequencer
stays armed until it fires or dp_resetn.

The trigger flag is synchronized to hclk and drives trig_out, which stays
high until software clears the flag (TRIG).

The trigger reaches the capture controllers 4 cycles after the capture word
that gave the last hit reaches the match units. Capture data is delayed by
the same 4 cycles, so that word is written as the trigger word.

Capture
~~~~~~~

The four capture banks of a lane form one ring of 512 words of 64 bits,
written word-interleaved (bank = address mod 4, row = address / 4). One write
register fans out to all four banks, and only the addressed bank's write
enable is raised. The wmask pins are tied high.

* ARM clears done and triggered, sets the ring to empty and starts writing
  every valid capture word.
* On the trigger, the lane writes 512 - D more words, the trigger word among
  them, where D is CAP_CTRL.depth (0 to 511), then stops and sets done.
* The window holds count = min(P, D) + 512 - D valid words, where P is the
  number written before the trigger. The trigger word is at window index
  min(P, D).
* STOP ends an armed capture at once and sets done. Before a trigger the
  window holds the last min(P, 512) words, triggered stays 0 and the trigger
  index reads 0. After a trigger it holds the words written so far,
  and the trigger index is min(P, D). A word that arrives in the cycle of
  STOP is still written.
* A trigger while not armed, or after the lane has triggered, is ignored.
  ARM while armed starts again. A write with both ARM and STOP arms and
  stops at once, which leaves done set and a window that holds only the word
  that arrives in that cycle, if one does.

Window index i maps to ring address (w - count + i) mod 512, where w is the
next write address.

The done flag
~~~~~~~~~~~~~

The clk_dp done output of a lane is held low from the ARM command until
clk_dp has seen the request of that access fall after its acknowledge, and
then shows whether the capture has finished. In hclk, a lane's done flag is
cleared in the cycle of the ARM write and set by a rising edge of the
synchronized done that comes after the ARM's acknowledge. After hresetn the
edge detector starts from 0, so a finished capture sets the flag again. On a
rising edge the hclk side also loads the window count and start address,
which clk_dp holds still while done is high.

A window read while the flag is clear gets ERROR.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with its long south edge against
the SerDes row. The die is split into four lane slices of about 53 um, lane 0
at the west.

* South band, about 45 um high: the lane datapath. The port registers sit
  within a few microns of their pins, and the stages run from the receive pins
  to the transmit pins of the lane.
* Macro band, about 68 um: the four capture banks as two facing pairs stacked
  two high (about 22 by 68 um), and the pattern table beside them. Their pins
  face channels of about 6 um with the driving logic. They are never turned
  by 90 degrees, and are mirrored so their clock pins face the clock trunk.
* North band, about 16 um: the hclk side of each lane. The AHB-Lite slave,
  the hclk registers and the hclk root sit in its middle under their pins.
* The trigger sequencer sits between lanes 1 and 2, and the clk_dp root at
  the centroid of its sinks, in the middle of the die.

As built in run route-02 (final.def), the bands are taller than planned,
because the core grew with the cell area (see Size and outline). Each lane
slice is about 59 um wide.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Height (um)
     - Contents
   * - south
     - 2.16 to 64.80
     - 62.6
     - lane datapath and port registers
   * - macro
     - 64.80 to 134.04
     - 69.2
     - in each lane the four capture banks as two facing pairs, one stacked
       2.04 um above the other (22.8 by 69.2 um), and the pattern table,
       west of the banks in lanes 0 and 1 and east of them in lanes 2 and 3
   * - north
     - 134.04 to 151.20
     - 17.2
     - hclk side of the lanes, AHB-Lite slave, hclk registers

The channels between the two banks of a pair and between a bank and the
pattern table are 6.06 um wide. The clock mux's OR gate is placed at
(120.96 um, 68.58 um), just above the south band.

Pins
~~~~

The south edge holds 458 pins: for each lane from west to east, the receive
group (phy_rxL_data[55:0], phy_rxL_valid) and then the transmit group, with
clk_g4 and clk_g3 between lanes 1 and 2. The north edge holds AHB-Lite and
hclk in the middle, dp_resetn, trig_out and the scan ports.

Size and outline
~~~~~~~~~~~~~~~~

The 4 fakeram_256x64 (16.72 x 42.0 um) and 16 fakeregfile_128x64
(8.36 x 33.6 um) take 7,303 um2. With about 7,500 um2 of standard cells,
53% utilization gives a core of about 28,000 um2, or 212 x 132 um. The cell
count is measured at the first synthesis, MATCH_UNITS is set to come nearest
50,000 instances, and the outline is fixed at RTL freeze.

The first synthesis gave 86,800 cells at MATCH_UNITS 2, 93,767 at 4 and
96,003 at 6, so MATCH_UNITS is 2 (runs/synthesis.rst). The standard cells take
11,539 um2 rather than 7,500, so 53% utilization gives a core of
238.0 x 149.3 um (35,541 um2) inside a die of 242.4 x 153.6 um with a 2.16 um
margin.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d5a2fdb, the restart fix of the codeword aligner.
Its synthesis gives 86,838 cells and 11,472 um2 of standard cells, so the
floorplan at 53% utilization (53.6% with the tap cells) has these sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 237.60
     - 149.04
     - 35,412
   * - die
     - 241.92
     - 153.36
     - 37,101

The outline is 1.59 times as wide as high.

The outline stays frozen from here on, and the flow takes it as given
(CORE_WIDTH and CORE_HEIGHT in flow/config.mk) rather than from the netlist's
area. Synthesis later kept every register at its RTL name, which the rtl
check needs (runs/rtl-check.rst). The same RTL then gave 87,277 cells and
11,528 um2 of standard cells, so the frozen core holds 53.2% at the
floorplan, that is 11,528 + 7,303 = 18,831 um2 in 35,412 um2 (53.8% with the
tap cells).

Run route-05 builds the layout that goes to the chip on this outline. Its
floorplan reads 53.2% (53.8% with the tap cells), as above. Placement with
the scan flops, the clock tree, repair, global routing and the hold buffers of
the shift mode bring the area to 21,666 um2 with the macros and tap cells,
and detailed routing and the ECO leave it there, so the routed block holds
61.2% of the core. Without the macros and tap cells, the standard cells take
14,146 um2. Of the 98,553 placed cells, 15.2% are SLVT.

.. list-table::
   :header-rows: 1

   * - Stage of route-05
     - Area with macros and taps (um2)
     - Utilization
   * - floorplan
     - 18,831 (without taps)
     - 53.2%
   * - placement with scan flops
     - 20,358
     - 57.5%
   * - clock tree, repair and hold in shift
     - 21,333
     - 60.2%
   * - global routing and repair
     - 21,442
     - 60.5%
   * - hold in shift on the global route
     - 21,666
     - 61.2%
   * - final.odb
     - 21,666
     - 61.2%

Clock tree
----------

clk_dp has about 15,200 sinks spread over the whole die (the registers'
centroid is at 116 um by 69 um on a 242 by 153 um die), and its three sources
enter on opposite edges: clk_g4 and clk_g3 at the south middle, scan_clk on
the north edge 18 um east of the middle. So the clock mux is placed at the
sinks' centroid (121 um, 68 um), where the tree's root buffer stands anyway,
and each source reaches it over a feed of its own. With the mux at the south
edge, scan_clk ran the height of the die to it and the tree carried it back
north, which cost shift 77 ps over gen4 (run route-01).

Source feeds. clk_g4 and clk_g3 each run 67 um north to the mux through two
BUFx16f, one beside the pin and one halfway, in mirrored places, so the two
functional modes see the same feed. scan_clk runs about 100 um south-west
through two BUFx16f in the same way. The hclk test mux, which also takes
scan_clk, gets a feed of its own from the pin, so that its 18 um of wire
stays off the scan_clk feed: a delay line of ten BUFx4f (SLVT) spread from
the pin towards the mux. In shift the tester strobes every port against the
mean scan_clk arrival at the registers, which the clk_dp tree sets, and with
one buffer the hclk registers fired 118 ps (SS) to 84 ps (FF) before it
(route-02), which failed ahb_hrdata's output hold. The line brings them to
the mean, 1.8 ps after it at SS and 11.1 ps before it at FF on the tree's
estimates (runs/clock-tree-03.rst). gen4 and gen3 don't pass it.

Mux. The two functional ICGs sit 3 um either side of the OR gate and the scan
ICG on the row above it. The OR gate is an OR3x4 and drives the root buffer
(BUFx16f), which the builder places a few microns away.

Tree. Below the root the tree builder grows a balanced H-tree of BUFx12f and
BUFx16f (levels 1, 2, 3, 5 and 7 carry buffers) down to clusters of about ten
registers, each driven by a BUFx8 leaf buffer. Every clock buffer is SLVT.
The upper levels are estimated on M5 and routed on M4 to M7.

Clock gates. A gate whose registers spread across a lane cannot drive them
as one leaf: route-01's capture write gate drove 71 registers on one net
across a lane, which gave the latest arrival and the worst clock pin slew
(90.9 ps at TT). So every gate is split by placement into copies that each
drive at most 16 registers within 20 um. Each copy is an ICGx3 on the gate's
own CLK, ENA and SE nets, so the function is that of the gate in the RTL.
While the tree is built, the registers behind a copy sit on the copy's clock
net, so the builder's leaves follow every register. Afterwards each copy
takes the input of the leaf buffer that holds most of its registers, which
puts it in the place of a leaf buffer. A gate's clock pin loads 2.2 fF,
against 0.85 fF for a BUFx8, so the copies on one leaf-level net get a
BUFx16f of their own next to that net's driver. Gated registers then see two
stages below the level-5 net, as free registers do.

SRAMs. Every SRAM clock pin loads 25 fF, as much as 50 flops. Up to release
2.3 the pins were taken off the tree while it was built, because the builder
would give them a tree of their own, and each then got a buffer of its own
beside the pin, fed from the leaf-level net nearest to it: a BUFx12f for the
pattern tables' clk and the capture banks' wclk on clk_dp, and a BUFx6f for
the capture banks' rclk on the hclk tree. From release 3.0 each pin's clock
gate takes that buffer's place and drive (see Power and IR drop, Clock gates
on the SRAM clocks).

Clock budgets
~~~~~~~~~~~~~

The budgets hold at SS with placement estimates, so they carry margin for
routing. Routed leaf nets run mostly on M2 and M3 (in route-01, 16.7 mm of
their 25.5 mm), whose resistance is 1.9 to 2.4 times that of M5, and each
routed leaf-level net was about 10 ps slower than its estimate. The upper
levels routed on M5 and M6 came out faster than estimated (the mux output net
took 51.8 ps routed against 64.6 ps estimated).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - gen4 (ps)
     - shift (ps)
   * - source feed, pin to the mux gate's clock pin
     - 65
     - 60.5
     - 64.7
   * - mux, gate and OR gate to the root buffer
     - 40
     - 39.1
     - 38.4
   * - trunk, root buffer and H-tree levels 1 to 3
     - 110
     - 106.5
     - 106.5
   * - leaf level, from the level-5 buffer to the register
     - 120
     - 85 (free) to 120.2 (gated)
     - the same
   * - insertion, latest sink
     - 335
     - 326.8
     - 330.3

The parts add up to 335 ps, which leaves 15 ps under the 350 ps limit for
routing, a little more than routing added to the old tree (10.5 ps of insertion and
19.2 ps of skew in route-01 against its placement estimate). Each feed is
two BUFx16f of about 18 ps with 33 um of wire each, and each trunk level one
BUFx12f or BUFx16f of about 27 ps. A gated register sees the gate driver and
the ICG below the level-5 net where a free one sees the level-7 buffer and its
leaf buffer, and the gated path is up to 35 ps slower, which sets the spread.
gen3 follows gen4 through the mirrored feed and gate, 2.2 ps later.

Figures are from run cts-18 (runs/clock-tree-02.rst), measured with
``make clock-check`` on the tree database at SS. The spread across the sinks is
57.3 ps, gen4 and gen3 agree within 2.2 ps at the PHY port registers, and
the PHY port registers' mean insertion is 291 ps at SS, under the 300 ps that
the transmit outputs allow.

At global routing (run cts-22) the same tree read 360.7 ps of insertion in
gen4 and 85.6 ps of skew, and that left open whether the 15 ps kept for
routing was enough. The routed tree settles it. In run route-05,
``make clock-check`` on sign-off's SPEF reads 320.4 ps of insertion in
gen4 and 59.9 ps of skew at SS, so the latest register sits 14.6 ps inside
the 335 ps budget and 29.6 ps under the 350 ps limit, and the skew is 20.1 ps
under its 80 ps limit.

.. list-table::
   :header-rows: 1

   * - Part, routed at SS (route-05)
     - Budget (ps)
     - gen4 (ps)
     - gen3 (ps)
     - shift (ps)
   * - pin to the OR gate's output (feed, gate and OR gate)
     - 105
     - 95.0
     - 97.9
     - 100.0
   * - OR gate's output to the latest register
     - 230
     - 225.4
     - 225.4
     - 225.5
   * - insertion, latest register
     - 335
     - 320.4
     - 323.3
     - 325.5
   * - skew across the sinks
     - 80 (limit)
     - 59.9
     - 59.9
     - 59.9

The second row takes in the net from the OR gate to the root buffer, which
the budget counts in the mux. Skew is 54.0 ps at TT and 53.1 ps at FF. At the
PHY port registers the mean late arrival at SS is 275.9 ps in gen4 and
278.8 ps in gen3, 2.9 ps apart and under the 300 ps that the transmit outputs
allow.

Budgets
-------

Port timing
~~~~~~~~~~~

The PHY's register clock is 150 ps behind our clock pins, and its port
delays are 65% of the period. Against our clock pin edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Gen 4
     - Gen 3
   * - phy_rx input, max (valid after edge)
     - 578 + 150 = 728 ps
     - 1,040 + 150 = 1,190 ps
   * - phy_rx input, min (may change after edge)
     - 150 ps
     - 150 ps
   * - phy_tx output, max (needed before next edge)
     - 889 + 150 - 578 = 461 ps after, so 428 ps
     - 890 ps
   * - phy_tx output, min (held after edge)
     - -150 ps
     - -150 ps

A Gen 4 output leaves 889 - 428 - 27 = 434 ps for the port register's clock
insertion, its clock-to-output, the port buffer, the wire and 5% OCV. The
port registers may spread by 30 ps about their mean. An RVT flop and BUFx4
take about 148 ps with derate, which leaves no room at 250 ps of insertion,
so each transmit port is an SLVT flop driving an SLVT buffer (about 90 ps).
That bounds the port-register insertion delay at about 300 ps at SS.

A Gen 4 input has 889 - 728 - 27 = 134 ps plus the register's insertion
delay, less setup, from pin to register: about 360 ps at 250 ps of insertion.
At the fast corner the insertion delay falls to about 155 to 180 ps while an
input may change 150 ps after our edge, so the receive inputs need about 30
to 55 ps of delay ahead of their registers, placed as delay cells in the pin
strip. A transmit output must not change before 158 ps after the edge, which
it meets with about 45 ps to spare.

The allowed insertion delay at the port registers is therefore 180 ps (fast
corner, for receive hold) to 300 ps (slow corner, for transmit setup). The
clock budgets in Clock tree keep every insertion under 350 ps.

AHB-Lite inputs have 1.6 ns of input delay and outputs (trig_out among them)
1.8 ns of output delay, against hclk.

Other ports
~~~~~~~~~~~

Values that the limits do not give are set here and in the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - input drivers
     - BUFx4_ASAP7_75t_R
     - a PHY or fabric flop's output buffer
   * - output load
     - 4 fF
     - about 20 um of wire and one gate at the neighbour
   * - scan_in, scan_en, scan_mode
     - 2 ns input delay against scan_clk
     - tester channel skew at 100 MHz
   * - scan_out
     - 2 ns output delay against scan_clk
     - same
   * - hresetn, dp_resetn
     - set_max_delay 1.6 ns (hresetn to the address phase against hclk)
     - asynchronous assertion, release timed by the fabric
   * - crossings
     - set_max_delay of one period of the faster clock, without clock latency
     - bounds the skew of held data against its request

Uncertainty is 3% of each period for setup and 8 ps for hold. OCV is 5% early
and late on cells and nets, and 10% on the SRAMs, which have only a typical
view.

Hold margin
~~~~~~~~~~~

Every hold check in gen4, gen3 and shift must keep at least 10 ps of slack at
FF, TT and SS on sign-off's extraction, on top of the 8 ps hold uncertainty.
Flat timing of a chip on this kit has read hold inside a block 4 to 6 ps worse
than the block timed alone, so 6 ps of the margin is kept for the chip. The
other 4 ps cover the spread between rebuilds of the layout, which repeat
closely but not to the bit, and the difference between the ECO's estimate of
its new wires and sign-off's extraction. The margin is a goal of the ECO's
sign-off configuration (signoff/rangeley_eia_eco.toml). The main flow repairs
hold to a few ps, and the hold ECO on the routed release database (eco/) adds
delay cells where the margin is short.

Timing exceptions within one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None are planned. Configuration registers are timed as single-cycle paths.

Power and IR drop
-----------------

The chip grid feeds the block through 16 um bumps, one every 50 um in both
directions on each rail. The VSS array starts at the die origin and the VDD
array sits 25 um off it on both axes, so every VDD bump has four VSS
neighbours. The block takes the current at one point on each of its M9
straps under a bump (the feed points in the sign-off configuration). The
static drop limit of 3% per rail is shared with the chip grid above, whose own
drop is outside this block. The SRAMs are taken at their Liberty power on the
testbench's workload plus 1.5 mW per fakeram_256x64 and 1.2 mW per
fakeregfile_128x64.

Sign-off's power check on run route-05 reads these figures for the gen4
workload at TT. All of them are estimates, since the SRAM power rests on
typical-only views and the stated figures.

.. list-table::
   :header-rows: 1

   * - Part (route-05)
     - Power (mW)
   * - whole block
     - 160.8
   * - 20 SRAMs, stated figures included
     - 99.1
   * - clock network
     - 26.3
   * - registers
     - 24.1
   * - combinational cells
     - 11.4
   * - leakage, included above
     - 2.9

Grid
~~~~

The grid below is the one built in run route-02 (flow/pdn_grid.tcl), and
sign-off's grid check finds both nets fed with no pin or shape cut off.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Straps of one net
     - Purpose
   * - M1, M2
     - 0.018
     - every row
     - followpin rails
   * - M5, core
     - 0.12
     - every 5.4 um
     - rails up to M6
   * - M5, macros
     - 0.216
     - every 2.16 um, four on a capture bank and seven or eight on a pattern table
     - the macros' M4 supply stripes up to M6
   * - M6
     - 0.288
     - every 5.4 um
     - up to M7
   * - M7
     - 0.544
     - every 5.4 um
     - up to the mesh
   * - M8
     - 1.7
     - every 5.4 um
     - mesh
   * - M9
     - 1.6
     - every 10.8 um
     - mesh and feed points

The macros' obstructions cover M1 to M4, so M5 is the lowest layer that can
reach their supply pins. These are horizontal M4 stripes, 0.096 um wide and
0.768 um apart on each net, across the whole macro. Every macro gets its own
M5 straps from a macro grid, at the same place on every instance, so every
bank has the same supply whatever the core grid's phase. The core's M5 straps
stop at the macros' halo. The cuts between M6 and M7 and between M8 and M9
are spread (0.078 and 0.114 um), because pdngen's default arrays break the V6
and V8 spacing rules.

The M9 straps stay where the feed points are. M7 and M8 have twice the
straps of route-01's grid, which spreads each bump's current over twice the
metal. M8 and M9 may be at most 2 um wide, and wide straps need 1 um between
them, so the mesh is thickened by more straps rather than by wider ones.

Strap pitch over the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture bank draws 5.03 mW on the workload (3.83 mW from its Liberty view
and the 1.2 mW of the specification), which is 7.2 mA on each rail at 0.7 V.
It takes that current through 44 M4 stripes of each net, 8.26 um long, with
42 ohm from end to end (0.487 ohm per square) and 0.16 mA each. The M5 straps
collect it and hand it to an M6 strap of their net every 5.4 um. By hand, the
bank's own share of the drop on one rail comes out as follows:

.. list-table::
   :header-rows: 1

   * - M5 straps of one net on a bank
     - M4 stripe
     - V4 (2 cuts)
     - M5 strap
     - V5
     - Total
   * - one 0.12 um strap at the bank's edge
     - 3.4 mV
     - 1.0 mV
     - 3.0 mV
     - 6.8 mV (2 cuts)
     - 14.2 mV
   * - one 0.12 um strap in the middle
     - 0.9 mV
     - 1.0 mV
     - 3.0 mV
     - 6.8 mV (2 cuts)
     - 11.7 mV
   * - four 0.216 um straps, 2.16 um apart
     - 0.05 mV
     - 0.2 mV
     - 0.4 mV
     - 0.9 mV (4 cuts)
     - 1.5 mV

A stripe fed at one point loses I R / 2 when the point is at its end and
I R / 8 in its middle. A 5.4 um piece of strap carries a sixth of the strap's
current and loses I R / 8 of it, and its V5 cuts (11.8 ohm each) carry the
same current. With the core grid's M5 every 5.4 um, a bank 8.36 um wide gets
one or two straps of each net depending on where it lies, and a pattern table
three or four. Four straps of each net, 2.16 um apart and 0.216 um wide, bring
the bank's own share down to about 1.5 mV and make it the same on every bank
and on both rails. The first strap lies about 0.5 um inside the macro's west
edge and the last about 0.1 um inside its east edge. The signal pins are
reached on M4 from the channel.

Drop
~~~~

With route-01's instance powers from sign-off (157.3 mW), the grid reads
2.18% on VDD and 2.63% on VSS on route-01's placement, against 3.08% and
3.99% with the grid that route-01 had (runs/ir-01.rst, runs ir-01 and ir-02).
The worst VSS point is in the cells at the east edge of lane 3. The VSS bump
column at x = 250 um lies just outside the die, so that corner is fed from
bumps about 40 um away. These are estimates, since the SRAM power rests on
typical-only views and a stated figure.

On the routed block of run route-05, with its own instance powers
(160.8 mW), sign-off's IR check reads 2.79% (19.5 mV) on VDD and 2.84%
(19.8 mV) on VSS against the 3% limit (route-02, before the hold buffers of
the shift mode: 2.62% and 2.71%). Both worst points are at the same clk_dp
buffer (clkbuf_7_120__f_clk_dp, at 203.8 um by 102.3 um), which sits in the
channel between the capture banks of lane 3.

Estimate before routing
~~~~~~~~~~~~~~~~~~~~~~~

``make ir-estimate`` judges a placed database (PLACED_ODB) with the feed
points, resistances and macro power of the sign-off check. The testbench's
workload runs on the RTL in Verilator and gives the toggle rate of every
register. scripts/ir_power.tcl sets these on the register cells, lets the
timer carry them through the gates, and adds the macros' stated power to
their Liberty power at TT. scripts/ir_estimate.tcl solves both rails at the
sign-off configuration's feed points, fails when one is over 3%, and
scripts/ir_map.py draws the drop map. With route-01's instance powers it
agrees with sign-off within 0.02%. Its own power reads high (191.7 against
157.3 mW on route-01), because the timer takes the inputs of each gate as
independent and so overstates the XOR trees, so its drop is pessimistic. On a
placed database it reads far too low (68.3 mW on ir-02), because the timer
takes the clock behind the clock mux and the hclk test mux for data and gives
it a fraction of the clock's rate, and the tree's own power is missing
(about 23 mW on route-01). ``make build/cons/regrid.odb IR_REGRID_INPUT=...`` puts the current
grid on another database, such as a routed run's, for the same estimate.

Clock gates on the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 gates the clock of every macro clock pin. In the kit's Liberty
each macro clock pin draws 1.345 pJ on each edge, rising and falling, whatever
its enables do, which is 2.69 pJ a cycle. With free clocks a capture bank's
write clock therefore costs 3.03 mW at 1,125 MHz, its read clock 0.67 mW at
250 MHz and a pattern table's clock 3.03 mW, 71.3 mW over the 36 pins. A
lane writes one of its four banks per captured word, reads a bank only when
the fabric reads capture data, and uses its pattern table only at loads and
injection events, so most of those edges do no work. The goal is at most
125 mW on sign-off's power figure (power_mw) for the gen4 workload at TT in
each of release 3.0's four configurations (signoff/rangeley_eia.toml,
_eco, _spares and _rev1), against 161.2 mW in release 2.3 (route-11). The
breakdown that the change rests on is in runs/power-01.rst.

On the gen4 workload a capture bank's write enable is high in about 4.5% of
the clk_dp cycles and its read enable in about 0.5% of the hclk cycles, so
gating leaves roughly 0.14 mW of the write clock and nothing measurable of the
read clock, and the 36 pins together come to a few milliwatts, with the
gates' own clock pins (2.4 or 6.4 fF each) adding about 0.1 mW. The
expected block power is therefore about 95 mW, 30 mW under the goal, and no
register group needs a gate of its own for it.

Gates. Every macro clock pin has its own ``cell_clock_gate`` (an ICG), 36 in
all, instantiated in the SRAM wrapper that owns the pin:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Pin
     - Enable, and the register it comes from
   * - u_lane[L]/u_capture_bank[B]/u_write_gate (16)
     - clk_dp
     - wclk
     - bank_write_enable[B], a clk_dp register of capture_write loaded with
       write_word and pointer[1:0] == B
   * - u_lane[L]/u_capture_bank[B]/u_read_gate (16)
     - hclk
     - rclk
     - bank_read_enable[B] = the lane's capture_read_enable and
       ring_address[1:0] == B, a decode of hclk registers (the slave's state,
       target, address and done flags, the window start and read index)
   * - u_lane[L]/u_pattern_table/u_gate (4)
     - clk_dp
     - clk
     - table_enable = table_read or table_request_read or table_request_write,
       a decode of clk_dp registers: the injector's round state, inj_busy,
       and the access bus (lane_table_access, access_write, access_address),
       which access_response loads from the held hclk registers at the edge
       that raises lane_table_access

Each gate's enable is the enable pin of the port that it clocks (wen_in,
ren_in, ce_in), the same net. The macro acts on a rising edge only when that
enable is high, and the gate passes exactly the rising edges at which the
enable is high, so every macro does the same in every cycle as with a free
clock, and every port of the block keeps release 2.3's behaviour. While a
gate is closed its clock pin stays low; the macro's outputs hold the last
word read (the read ports of the models in macros/ change rdata_out and
rd_out only at an enabled edge, and the Liberty views give no output arc
without a clock edge), which is what they did with the enable low.

Cycle. The ICG's latch is open while its clock is low, so an enable that a
register sets at edge N opens the gate for edge N + 1, the edge at which the
macro samples the same enable. For a capture write, write_word in cycle N
loads bank_write_enable and, through the capture write gate, the write
address and data at edge N + 1, and the bank's gate passes edge N + 2, which
writes the word. At the full word rate each bank's gate opens in one cycle of
four. A capture read decodes in the slave's DECODE cycle, and the read gate
passes the hclk edge at its end, which loads rdata_out for the CAPTURE_DATA
cycle. A pattern table access opens the table's gate for the one cycle in
which lane_table_access is high, and an injection round for each ROUND_READ
cycle.

Clock gating check. The ICG has setup and hold arcs from ENA to the rising
edge of CLK in its Liberty view, so each enable is timed as a path to its
gate like any register input: within one clk_dp cycle (888.9 ps in gen4,
1,600 ps in gen3) for the write and table gates, and one hclk cycle (4 ns)
for the read gates, with the hold margin of the block at every corner. Every
enable is launched in its own gate's clock domain, so no enable path is a
crossing or carries an exception. sign-off's slack check takes these arcs in
every mode and corner with the gating checks of the combinational clock
cells, and its crossing check finds no hclk register ahead of a clk_dp
gate.

Rate change. The gates sit below the clock mux. While the mux switches,
clk_dp stops low for up to about 10 ns, so the gates' latches stay open and
follow enables that cannot change, since every one of them is launched by
clk_dp. The first edge of the new clock is gated by the enable that
stood before the stop, as the macro would sample it, so a capture that runs
across the switch writes every word to its bank as before.

Scan. The test enable of every macro gate is scan_en. In shift (scan_mode and
scan_en at 1) every gate is open and the macros see scan_clk through the
clock mux and the hclk test mux, as they did without gates, and their enables
are whatever the chains hold. With scan_en low in a capture cycle the gates
follow the functional enables. The gates are off the scan chains (an ICG is
not a scan flop). The testbench holds scan_mode and scan_en at 0 in every
functional run, and sign-off's configuration holds them at 0 for the RTL and
synthesized netlist (its [[inserted]] table), so a mutant on a gate's test
pin shows at no port there. make scan-sim checks the chains only, and does
not check that the macro clock pins toggle in shift.

Resets. Neither reset acts on a gate; each gate closes because its enable is
a reset value.

* dp_resetn alone, in mid-capture: bank_write_enable is cleared by the reset
  edge (the fourth clk_dp edge after dp_resetn falls) and the write gates
  stay closed from the next edge until capture is armed again; the injector's
  round state and lane_table_access are cleared in the same edge, so the
  table gates close too. The hclk side sees dp_resetn two hclk cycles later
  and answers capture reads with ERROR, which never raise capture_read, so
  the read gates stay closed. The banks and tables keep their contents. In
  the first clk_dp cycle after the reset ends every enable is still low, and
  the first one to rise is the write of a new capture or the first table
  access.
* hresetn alone, in mid-capture: the slave's state register and its
  address-phase register take hresetn from the pin as a synchronous clear,
  so from the first hclk edge that samples hresetn low the state is IDLE and
  capture_read and every read gate are low. The edge at which hresetn falls
  may sample it either way, since assertion is asynchronous, and a window
  read whose DECODE cycle ends at that edge may still pass one read clock
  edge, as its ren_in did in release 2.3. A read port holds no state beyond
  rdata_out, which no port uses before the next window read loads it again.
  After release, a transfer issued in the first cycle waits with HREADYOUT
  low until the synchronized reset has ended, so the read gates stay closed
  in that cycle. The clk_dp side goes on, and the write gates go on opening
  for each captured word.
* At power-up, before either reset, the latches hold unknown values until
  the first low phase of their clock after the enable registers have taken
  their reset values; four-state simulation (make xsim) runs with the
  clocks running and checks only the control outputs, as before.

Clock tree. The gates are placed by flow/floorplan.py, which finds each
macro clock pin's only driver by query, gives it its final drive and fixes it
just outside the macro's halo on the pin's row or the nearest free row, on
the channel side where the pin is. A pin loads 25 fF, on which an ICGx2 would
give about 79 ps of slew at TT, so wclk and clk take an ICGx8DC (about 22 ps
at TT and 33 ps at SS in its Liberty table) and rclk an ICGx5 (about 36 ps
at TT), whose 2.4 fF clock pin loads hclk's few leaf-level nets less than
the ICGx8DC's 6.4 fF. It stays
fixed through placement. flow/cts.tcl takes each gate's CLK pin off the tree
while the tree is built, so the builder sees neither the gate nor the macro,
and afterwards connects it to the net that feeds the leaf buffer nearest to
it. The gate so takes the place of a leaf buffer: its macro's clock pin is
one stage below the leaf-feeding level, as a register's clock pin is, and
its gated net is a few microns long with one load. In release 2.3 a BUFx12f
or BUFx6f took the same place with the same procedure. The clock targets
stand: clk_dp skew 80 ps, insertion under 350 ps in each mode, the PHY
registers' gen4 and gen3 insertion within 20 ps of each other, clock pin
slew 60 ps at TT, SLVT at most 32% of cells. make clock-check counts the 20
clk_dp macro clock pins with the registers in skew and insertion, and
sign-off's clock check takes the slew at every clock pin, the 36 macro pins
included.

Register groups. The registers already sit behind clock gates wherever they
hold configuration or capture data (see Clock tree, Clock gates). Whether a
further register group is worth gating follows from the breakdown in
runs/power-01.rst.

Scan and test
-------------

Scan uses the mux-D flop SDFH, swapped in and stitched by placement in 16
chains. A chain stays in one functional clock domain and never ends on a
synchronizer's first stage. Clock gates are ICG cells behind a wrapper with
their test enable on scan_en. The scan ports stand in the RTL with scan_out
tied low until insertion. The clock mux's own flops stay off the chains.

Fifteen chains hold the clk_dp flops, 1,008 to 1,015 each, and chain 7 holds
the 233 flops of hclk. The spare flops (see `Spare cells`_) are on no chain.
Each SDFH has only QN, so a chain inverts at every
flop and the stitch keeps track of the polarity. make scan-sim shifts a
pattern through every chain of a netlist and compares each scan_out with the
bit shifted in a chain length earlier.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

make xsim runs the synthesized netlist (and make signoff the final one) in
Icarus with every flop and memory unknown at the start, the clocks running,
the test pins low and both resets held for their minimum lengths. No control
output (HREADYOUT, HRESP, trig_out, every phy_tx valid and scan_out) may be
unknown at any clock edge after 32 ns.

Two groups of registers have no reset on purpose: the flops of the clock mux
and the select_age counter of the rate control. Four-state simulation cannot
show that they settle, since an unknown never resolves through them, so they
take a known 0 or 1 at the start and again whenever they turn unknown before
32 ns. After 32 ns a seeded flop must not turn unknown. The run is repeated
from four starts (all 0, all 1 and two random ones), and each must pass.

Spare cells
-----------

The base layers are made once for the chip, so a logic fix found after that
must be made in metal alone. For that the block carries groups of spare cells
through its standard-cell area from release 2.2 on. They are added by an ECO
on the routed hold-ECO database (eco/spares.tcl), into room that fill held,
with every existing cell where it was.

Group content
~~~~~~~~~~~~~

A group holds what a typical late fix in this RTL needs, close together, so
that one fix can take several of its cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Typical use
   * - TIELOx1_ASAP7_75t_R
     - 1
     - holds every data input of the group
   * - INVx1_ASAP7_75t_R
     - 2
     - an inverted select, enable or reset, or a pair as a buffer
   * - NAND2x1_ASAP7_75t_R
     - 2
     - a term of a control decode, or a synchronous reset
   * - NOR2x1_ASAP7_75t_R
     - 1
     - a term of a control decode
   * - XNOR2x2_ASAP7_75t_R
     - 1
     - a data bit flipped or compared (an XOR with one inverter)
   * - AO21x1_ASAP7_75t_R
     - 1
     - an added term in a next-state or valid equation
   * - AO22x1_ASAP7_75t_R
     - 1
     - a 2:1 select, with one inverter for the select
   * - DFFHQNx1_ASAP7_75t_L
     - 2
     - a register stage, or a register with an enable

A group is 11 cells and 5.02 um of row. The gates come in the flavour and
drive that the logic uses most: 65% of the logic cells are R, and NAND2x1,
NOR2x1, AO21x1, AO22x1, INVx1 and XNOR2x2 are each R in 78 to 96% of their
uses (synthesis maps XOR to XNOR2x2). The flops are L like 15,162 of the
block's 15,430 registers (the transmit port registers are SLVT). They are
plain DFFHQN rather than scan flops, since a spare stays off the chains, and
like SDFH they give only QN.

A register with an enable and a synchronous reset fits in one group. It
stores its value inverted, so that QN is the value: the AO22 selects d when
en is high and QN when it is low, with an inverter giving en low, and a NAND2
with the inverted reset drives D (D = NAND2(rst_n, AO22(en, d, en_n, QN))).
A plain stage with reset is D = NAND2(rst_n, d). Control registers in this
block are reset, so a spare register used for control takes the reset too,
or the four-state reset simulation will see it unknown.

These fixes, and the gates' uses with one input held low below, are simulated
on the cells' Liberty models as one group's eleven cells
(tests/spares/spare_fix.v, ``make spares-sim``): 4,000 cycles of random
enable, reset and data against a reference model, from flops that start
unknown. With the enable register's NAND2 left out, ``make spares-sim-bad``
must fail, and it does on the enable register alone.

Ties and clock pins
~~~~~~~~~~~~~~~~~~~

Each group has its own TIELOx1 on one net (spare_gNNN_low) that holds every
data input of the group, 19 pins. Every output is left unconnected, so no
spare is in the logic or on a scan chain. A fix lifts only the pins that it
uses off that net, and no other group is touched. With one input held low, a
NOR2 or an XNOR2 is an inverter and the AO21 and AO22 are AND gates, so one
tie level serves every use.

The flops are clocked now, so that a fix rewires only D and QN on signal
layers. Routing a clock pin to a leaf net in metal after sign-off would move
that leaf's arrivals when only spare gates are left to mend hold. Each group
counts the clocks of the registers within their reach of its centre. Its
flop0 joins the nearest free leaf net of the more common clock, and flop1 the
nearest of the other one where both have registers in reach, else of the same
clock. A free leaf net is one that a leaf buffer of the clk_dp or hclk tree
drives (clknet_leaf_N_clk_dp, clknet_leaf_N_hclk_root), so it runs every
cycle. A gate copy's net is never joined, since its registers stop with the
gate and a copy may already drive its 16. A fix that needs a gated register
uses the AO22 as the enable. The clock mux's own 14 flops run on clk_g4 and
clk_g3 ahead of the mux, where no tree has a leaf, so a fix there can use a
group's gates but not its flops.

Clocking the flops now costs two sinks and their wire on each joined leaf,
and a reroute of that net. The spares ECO therefore times every mode and
corner again and mends hold where needed, the clock check runs on the spares
database, and the spares' sign-off lists the spare flops as the one exception
to the frozen logic and clock tree. The flops' D is tied low, so they hold a
constant and draw only clock power. Sign-off's structure, frozen,
constrained, clocks, equiv and gatesim checks were run on a database with
three such groups before all were built, and passed (runs/spares-01.rst).

Every spare and every tie net is dont_touch. A later ECO finds them by name:
cells ``spare_gNNN_ROLE`` (ROLE is tie, inv0, inv1, nand0, nand1, nor0,
xnor0, ao21, ao22, flop0 or flop1) and nets ``spare_gNNN_low``. Fill put back
around them is named FILLER_SPARE_.

Count and placement
~~~~~~~~~~~~~~~~~~~

The groups are spread by the registers they serve. A register is served when
every cell of one complete group with a flop on the register's clock lies
within 20 um of it (Manhattan, between cell centres). A fix then needs new
wires of about 20 um at most from the register's logic to the spares. A fix
that takes two groups finds the second within 35 um.

Registers in the 6 um channels between SRAMs, and at their mouths, are served
within 25 um. Such a channel holds about 1.1 um of fill a row, not enough for
a group. Its registers are served by groups in the 2.04 um gap between the
stacked bank pairs, at the channel's ends and beside the banks. The distance
is Manhattan and can pass over a bank. The banks block M1 to M4, so a wire to
a group beside a bank runs round it on M2 to M4 (up to about 35 um) or over
it on M5 and M6. A register counts as one of these when two macros lie within
7 um of it.

The script places group centres on a lattice whose rows are 15.5 um apart
(the 20 um reach less 4.5 um that a group's cells can spread from its
centre), with points 31 um apart along a row and alternate rows shifted by
half of that, so that no point of the core is farther than 15.5 um from a
lattice point. Points with no register within reach are dropped. Each of the
others moves to the nearest place whose clearing box (8 um by 5 rows) holds
half as much fill again as a group, in spans that take at least an inverter,
and spans for three flops. Registers that the move leaves out of reach get
groups of their own, each at the place with room that serves most of them.
The fill in each box is removed, the spares are legalized with every other
cell locked, and the holes are filled again. Wires that had been routed over
the fill now cross the spares' M1 and M2 shapes, so every net with a wire or
via over a spare is routed again with the tie nets and the joined leaf nets
(scripts/spare_crossings.py).

In run spares-01, on release 2.1's database, this gave 117 groups: 74 from
the lattice and 43 for registers that the lattice left out of reach. That is
1,287 cells, 1.3% of the 98,715 cells before them, and 158.6 um2, taken from
the 12,742 um2 of fill and decap (decap fell by 160 um2, 1.4%). The flops
joined 123 leaf nets, 6 groups having a flop on each clock. Every register
is within 18.9 um of a complete group on its clock in the open area and
within 24.3 um in the channels, and within 33.0 um of a second group. Run
route-08, the clean rebuild of all three databases, placed the same groups
in the same places with the same reach figures (runs/route-08.rst). By
region, counting the groups nearest to each region's registers:

.. list-table::
   :header-rows: 1

   * - Region (each lane)
     - Registers
     - Groups nearest, lanes 0 to 3
   * - datapath (decode, correction, gearboxes, encode)
     - 1,793
     - 27, 24, 25, 20
   * - codeword aligner
     - 266
     - 15, 18, 12, 11
   * - injector
     - 505
     - 16, 17, 16, 10
   * - capture control and capture read
     - 428
     - 12, 12, 13, 12
   * - match units
     - 326
     - 6, 8, 8, 5
   * - counters and trigger index
     - 291
     - 6, 7, 8, 5
   * - lane registers
     - 125
     - 9, 10, 11, 8

The shared logic (AHB-Lite slave, hclk and datapath registers, access
request and response, trigger sequencer and clock mux) holds 501 registers,
and 10 groups are nearest to them. A group can be nearest to registers of
several regions, so the columns add up to more than 117.

The spares leak 0.62 uW at TT and 6.0 uW at SS (0.02% and 0.14% of the
block's leakage), and the flops' clock pins draw 0.12 mW at TT and 0.10 mW at
SS (eco/spares_power.tcl, without activity, in spares-01).

What a metal-only fix can do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix may connect spares and existing cells in any way on the metal and via
layers, cut tie wires, and reroute existing nets. With one or two nearby
groups it can add a decode term, invert or gate a signal, flip or compare a
data bit, put a 2:1 select on a net, or add a register stage or a register
with an enable. It cannot add a cell that the groups don't hold, move, resize
or swap the flavour of any cell (that changes the base layers), add a clock
gate, clock a spare flop from another leaf, or put a new register on a scan
chain, so a register taken from a spare is not scan-tested. Timing of the
changed paths must be met again, and a fix on a path with little setup slack
must use a spare near the path.

The spare check (``make spares-check``, scripts/spare_check.py) reads the
spares database and fails when a group is incomplete, a spare data input is
not on its group's tie net, a flop's clock is not on a free leaf net, a tie
net reaches another cell or a port, an output drives a net, a spare is not
dont_touch, or a register is out of reach of a first or a second group.

Metal revisions
---------------

A metal revision is a change in the metal and via layers alone, on the base
layers of a release: every cell, fill and tap where that release has it,
with the same master and orientation. Firmware reads the release in REVISION
at 0x000C (doc/interface.rst). Release 2.3 is a metal revision of release
2.2's base layers that reads 1, and its only change is the register itself,
built from spares so that every later revision changes a few ties inside one
group. Release 3.0 is a new set of base layers (the SRAM clock gates, see
Power and IR drop), so every mask is new, but the register keeps its
structure: the revision ECO builds it from two spare groups on 3.0's spares
database as for release 2.3, with the value 2, and a metal revision of 3.0
changes only ties. Its base-layer record is 3.0's own, written by
make lists-record.

Base layers of record
~~~~~~~~~~~~~~~~~~~~~

A metal revision is metal-only against base layers that were made, so make
must rebuild them exactly. Two things stood in the way. OpenROAD's
optimize_mirroring took its candidates in hash order of the nets' addresses,
so the layout after the clock-tree repair did not repeat from run to run
(runs/determinism-01.rst); the flow now mirrors with its own pass in net
name order (mirror_cells in flow/load.tcl). And every cell decision taken
after detailed routing (the flavour swaps, the hold ECO's delay cells and the
spares ECO's hold pass) came from the timing of a routing that can differ
in its last picoseconds. These decisions are now written as change lists
when a release is made (eco/lists/), and make replays a list where it exists
instead of timing again. Rule-based steps (the spare groups, fill and taps)
run as before. Release 2.2 was made before this, in run route-08, so its
record was made again by the new flow in run route-09 (runs/route-09.rst).

scripts/base_layers.py compares the spares database with the committed
record of release 2.2 (eco/lists/base_layers.txt: the instance count, the
count by master and a SHA-256 digest of the sorted list of name, master,
place and orientation) and fails on any difference. make signoff runs it,
and ``make base-layers-bad`` moves one delay cell by one site, which it must
fail on.

The record also holds a digest of every routing layer of the spares
database (scripts/layer_digest.py), so a revision can name its changed masks
against the layers that were made, not only against a rebuild.

A replayed database is timed and signed off like any other. Where a rebuilt
routing leaves an endpoint under the 10 ps hold margin, that is recorded and
mended in metal in the revision's ECO (a detour, or a spare gate as a delay
cell), never with a new cell.

The revision routes only the nets it touched, on M2 to M4, with every other
net held as special shapes for one router session (eco/route_held.py), so
the wires above M4 stay as they were. The hold and spares ECOs may use every
layer and route the whole block. The held wires are COREWIRE boxes, which
the router reads as they are (boxes of shape type NONE read half a width
longer at each end, and new wires broke corner spacing to their real ends),
and nets of one pin are held too, or the router patches port pins on M5.
Sign-off's routing check must still show each revision's routing clean.

REVISION from spares
~~~~~~~~~~~~~~~~~~~~

In the RTL, REVISION is one more case of the hclk register read select
(eco/revision_rtl.patch on a copy of rtl/hclk_registers.sv). In the
database, the read data of the hclk registers (``register_read_data[3:0]``
between u_hclk_registers and the slave's data phase select) takes a term for
address 0x000C, made from two spare groups beside the read select.
The ECO (eco/revision.tcl) finds the nets by name and structure: the
address register bits a2 to a7 behind the hclk decode, the OR of a4 to a7
that the decode of 0x0004 already uses, and the four read data nets.

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Function
   * - A
     - nor0
     - x = NOR2(not a2, a4 or a5 or a6 or a7), which is a2 with a[7:4] zero
   * - A
     - nand0, inv0
     - select = a3 and x, which is address[7:2] equal to 3
   * - A
     - ao21
     - read data [0] = select and bit0, or the old read data [0]
   * - A
     - ao22
     - read data [1] = select and bit1, or the old read data [1] (both B
       pins on it)
   * - A
     - xnor0
     - both inputs on the group's low net, so its output is high
   * - B
     - ao21, ao22
     - read data [2] and [3], as in group A
   * - B
     - inv0
     - a3 from the QN of address[3], where a3 itself is routed on M5 or above

Each bit's value is the A2 pin of its AO21 or AO22: on the group's low net
for 0, on the group's xnor0 output for 1. Release 2.3 ties bit 0 high and
bits 1 to 3 low, and release 3.0 ties bit 1 high and the others low. Group B's xnor0 stays a spare until one of its bits is set.
The field counts to 15, and bits 0 and 1 are tied in group A and bits 2 and
3 in group B, so a revision that changes bits of both halves (3 to 4, say)
changes ties in both groups.

The term sits on register_read_data, ahead of the slave's data phase select,
so it reaches ahb_hrdata only in the data phase of an hclk register read
with the slave out of reset, like the other hclk registers. A read data net
that is routed on M5 cannot be routed again without a new M5 mask, so for
such a bit the ECO takes the OR input (B) of the AO21 that drives the net,
or, where the driver has none, the C input of the slave's AO221 that takes
the net, with the slave's register select ANDed into the term by group A's
nand1 and inv1. route-09 needs both: bit 0 at the AO21 in u_hclk_registers
and bit 1 at the slave's AO221 (runs/revision-01.rst). Reads of
0x100C, 0x200C or 0x800C are not touched. The ECO finds each input by
structure (the QN of address[k], the inverter after it, the inverter of a2
in u_hclk_registers and the OR4 of a4 to a7, whose inputs are compared ahead
of any buffer that repair put on them) and stops if one is missing, not
unique, or routed on M5 or above today. a3 runs to every lane's capture
read, and in release 3.0 it reaches M6, so the ECO takes it from its flop's
QN net through group B's inv0 instead.

The two groups are the complete free groups nearest to the cells that drive
and take the four read data nets. The added logic is three gate levels on
the select and one on the read data, on a path from the address register to
ahb_hrdata that must arrive within the 4 ns hclk cycle less the 1.8 ns
output delay. The run record gives its slack before and after.

Making a later revision
~~~~~~~~~~~~~~~~~~~~~~~

A later revision sets its number by moving the A2 pins of the bits that
change between the low net and the high net of their group (connecting the
group's xnor0 output first if it has none), and puts its own fix in the same
metal change. It starts from the routed database of the
revision before it, freezes base layers, pins, pin order, outline and clock
tree against release 2.2's spares database, and routes only the nets that
it touches, on M1 to M4, with every other net held. Masks change only on
the layers that the routing touched (runs/revision-01.rst gives the layers
for revision 1).

RTL structure
-------------

The top module ``rangeley_eia`` has the parameter MATCH_UNITS. The lanes are
``u_lane[0]`` to ``u_lane[3]``, an instance array of module ``lane``, which
synthesis keeps as its own hierarchy.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - lane
     - clk_dp, hclk
     - one lane: lane_datapath, lane_control, capture_read and the SRAMs
   * - lane_datapath
     - clk_dp
     - delay line, correction path and analysis path
   * - rx_port, tx_port
     - clk_dp
     - port registers
   * - trit_decoder, trit_encoder
     - clk_dp
     - 11b/7T, one group of 7 trits
   * - rx_gearbox, codeword_aligner, rs_syndrome
     - clk_dp
     - analysis path
   * - injector, rs_encoder, tx_gearbox
     - clk_dp
     - correction path
   * - lane_control
     - clk_dp
     - lane registers and counters, match units, capture write control,
       pattern table port
   * - match_unit
     - clk_dp
     - one match unit
   * - capture_write, capture_read
     - clk_dp, hclk
     - capture ring control on each side
   * - ahb_slave, hclk_registers
     - hclk
     - AHB-Lite slave and the hclk registers
   * - access_request, access_response
     - hclk, clk_dp
     - the two ends of the datapath access handshake
   * - datapath_registers
     - clk_dp
     - global datapath registers and the decode of lane accesses
   * - rate_control
     - clk_dp
     - the rate change sequence
   * - trigger_sequencer
     - clk_dp
     - shared sequencer and trigger flag
   * - cell_clock_mux, cell_test_mux, cell_clock_gate, cell_sync,
       cell_reset_sync
     - 
     - cell wrappers
   * - sram_pattern_table, sram_capture_bank
     - 
     - wrappers of fakeram_256x64 and fakeregfile_128x64

lane_datapath interface
~~~~~~~~~~~~~~~~~~~~~~~

All signals are on clk_dp. Pulses last one cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - clk, rst
     - in
     - 1
     - clk_dp and the synchronized dp reset, active high, synchronous
   * - rx_data, rx_valid
     - in
     - 56, 1
     - receive pins
   * - tx_data, tx_valid
     - out
     - 56, 1
     - transmit pins, straight from the stage 10 registers
   * - gen3
     - in
     - 1
     - generation, static outside a rate change
   * - rx_enable
     - in
     - 1
     - 0 while a rate change drains the lane: stage 0 takes valid as 0
   * - flush
     - in
     - 1
     - pulse: clear gearboxes, aligner (hunt from align_start), injector
       (abort) and the stream bit count
   * - align_restart
     - in
     - 1
     - pulse: hunt again from align_start, stream bit count from 0
   * - align_start, lock_count, unlock_count
     - in
     - 11, 4, 4
     - ALIGN fields
   * - inj_start, inj_stop
     - in
     - 1, 1
     - pulses from INJ_CTRL
   * - table_read, table_addr
     - out
     - 1, 8
     - pattern table read by the injector
   * - table_data
     - in
     - 64
     - read data, the cycle after table_read
   * - capture_word, capture_valid
     - out
     - 64, 1
     - analysis stream
   * - locked, offset
     - out
     - 1, 11
     - ALIGN_STATUS
   * - inj_busy, inj_done, inj_aborted, inj_overflow, inj_codeword
     - out
     - 1, 1, 1, 1, 16
     - INJ_STATUS
   * - count_codeword, count_bad, count_event
     - out
     - 1 each
     - pulses for CW_TOTAL, CW_BAD and EVENTS
   * - count_violations
     - out
     - 3
     - groups with a code violation in the valid word at stage 1
