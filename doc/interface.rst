Rangeley-EIA interface
======================

This is what is seen at the ports and registers of ``rangeley_eia``. Times are
given at the ports. clk_dp is clk_g4 in Gen 4 and clk_g3 in Gen 3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - phy_rxL_data (L = 0 to 3)
     - in
     - 56
     - clk_dp
     - south
     - Gen 4: 28 trits, two wires each. Gen 3: 40 bits on [39:0], [55:40]
       ignored
   * - phy_rxL_valid
     - in
     - 1
     - clk_dp
     - south
     - the word on phy_rxL_data is valid
   * - phy_txL_data
     - out
     - 56
     - clk_dp
     - south
     - the receive word of 11 cycles before, with corrections. Gen 3: [55:40]
       driven low
   * - phy_txL_valid
     - out
     - 1
     - clk_dp
     - south
     - phy_rxL_valid of 11 cycles before
   * - clk_g4
     - in
     - 1
     - 
     - south middle
     - 1,125 MHz Gen 4 clock
   * - clk_g3
     - in
     - 1
     - 
     - south middle
     - 625 MHz Gen 3 clock
   * - hclk
     - in
     - 1
     - 
     - north middle
     - 250 MHz fabric clock
   * - hresetn
     - in
     - 1
     - async
     - north middle
     - fabric reset, active low
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0],
       ahb_hready
     - in
     - 
     - hclk
     - north middle
     - AHB-Lite slave inputs. hburst and hprot are not used
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     - 
     - hclk
     - north middle
     - AHB-Lite slave outputs
   * - dp_resetn
     - in
     - 1
     - async
     - north
     - datapath reset, active low
   * - trig_out
     - out
     - 1
     - hclk
     - north
     - trigger flag, high until cleared through TRIG
   * - scan_clk
     - in
     - 1
     - 
     - north
     - 100 MHz scan shift clock
   * - scan_mode
     - in
     - 1
     - static
     - north
     - 1 in test: clk_dp and hclk come from scan_clk
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - 1 to shift, and the clock gates' test enable
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16
     - scan_clk
     - north
     - chain ends. scan_out is low until scan insertion

Receive and transmit
--------------------

phy_rxL_valid may be low in any cycle, and the stream closes up over the gap.
phy_txL_valid follows phy_rxL_valid exactly 11 cycles later, except that it
is low while the clk_dp domain is in reset, during a rate change until the
first word of the new generation arrives, and for 16 cycles after a rate
change while receive valid is ignored. A word with valid low leaves with its
data unchanged from stage to stage, but the PHY must not use it. In Gen 3
phy_txL_data[55:40] is always low.

With no events running, phy_txL_data equals phy_rxL_data of 11 cycles before
on every valid word, bit for bit, whatever link errors or code violations the
receive stream holds.

AHB-Lite
--------

The slave has a 16-bit byte address and 32-bit data. Only word transfers
(hsize = 2, haddr[1:0] = 0) are supported. Others get ERROR. IDLE and BUSY
transfers get an OKAY with no wait states. Bursts are taken as single
transfers. Every ERROR is the usual two-cycle response (HREADYOUT low with
HRESP high, then both high). HREADYOUT is high and HRESP is OKAY in every
cycle in which no transfer to the block is in its data phase.

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Wait states
     - Notes
   * - hclk registers
     - 0x0000 to 0x00FF
     - 0
     - 
   * - datapath registers
     - 0x1000 to 0x14FF
     - 4 to 8 (handshake)
     - ERROR while the slave sees dp_resetn
   * - pattern tables
     - 0x2000 + 0x800 L
     - 4 to 8 (handshake)
     - ERROR while the lane's injection runs, or while dp_resetn is seen
   * - capture windows
     - 0x8000 + 0x1000 L
     - 1
     - reads get ERROR unless the lane's done flag is set. Writes get ERROR,
       or are ignored with OKAY while done is set
   * - anything else
     - 
     - 0
     - ERROR

A write to a read-only register, or to a bit not listed, is ignored with
OKAY, and such bits read 0.

REVISION tells the block's releases apart. It holds no state and needs no
reset: it reads its value in every data phase that the slave answers, the
first one after hresetn included. Releases up to 2.2 have no REVISION
register, and 0x000C reads 0 there like any unlisted hclk address. The value
is set by tie cells of two spare groups, so a metal revision changes only
those ties.

.. list-table::
   :header-rows: 1

   * - REVISION
     - Release
   * - 0
     - 2.2 and earlier (no register)
   * - 1
     - 2.3, metal revision 1 of release 2.2's base layers
   * - 2
     - 3.0, a new set of base layers with the SRAM clock gates

Requests that meet
~~~~~~~~~~~~~~~~~~

* Back-to-back transfers to the datapath: the second one waits (HREADYOUT
  low) until the acknowledge of the first has been seen low. One transfer
  never lands inside another.
* AHB-Lite write and the injector on one pattern table: a table access while
  injection runs gets ERROR and changes nothing. START while a table access
  is in flight is taken after it, in handshake order.
* Capture write and window read on one bank: reads are refused (ERROR) until
  done, and done is set only once writing has stopped, so they never meet.
* ARM and a trigger in the same clk_dp cycle: the ARM is taken first, so the
  trigger finds the lane armed with an empty ring (P = 0).
* ARM and a window read: the ARM write clears the hclk done flag in its own
  data phase, so every later read gets ERROR until the new capture is done.
* STOP and the trigger in the same cycle: the trigger is taken, then STOP
  ends the capture with the trigger word as the only word after it.
* Writes of a match unit or sequencer register while capture or the sequencer
  is armed take effect in the next clk_dp cycle, and the order against hits
  in that cycle is free.
* A write of RATE during a rate change completes like any register write,
  and RATE reads the value written. The change that it asks for waits. If the
  value differs from the new generation, another change begins in the cycle
  after the running one ends, so the one receive word sampled in that cycle
  passes. RATE_STATUS.busy stays set through both.
* Counter increments and SNAPSHOT in one cycle: the snapshot holds the value
  before the increment, and the counter keeps the increment. CLEAR and an
  increment in one cycle leave the counter at 0.

hclk registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x52454941
   * - 0x0004
     - STATUS
     - RO, W1C
     - [0] config_lost (W1C): set when the slave sees dp_resetn.
       [1] dp_reset: the slave sees dp_resetn low now.
       [2] trigger: the synchronized trigger flag (same as trig_out).
       [7:4] done, one bit a lane: the hclk capture done flags
   * - 0x0008
     - SCRATCH
     - RW
     - [31:0], reset 0
   * - 0x000C
     - REVISION
     - RO
     - [3:0] release: 1 in release 2.3, 2 in release 3.0 (see below).
       Other bits read 0

Datapath registers
------------------

Every access goes through the handshake to clk_dp. All are cleared by
dp_resetn to the values given, and none by hresetn.

Global, at 0x1000:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits (reset)
   * - 0x1000
     - RATE
     - RW
     - [0] gen3: 0 Gen 4, 1 Gen 3 (0). A new value starts a rate change.
       Reads the value last written
   * - 0x1004
     - RATE_STATUS
     - RO
     - [0] generation at the mux select, [1] busy
   * - 0x1008
     - SEQ_CTRL
     - RW
     - [1:0] last state (0). [8] arm: write 1 to arm, reads 1 while armed.
       [9] force: write 1 to fire the trigger now, reads 0. A write with
       both arm and force fires the trigger and leaves the sequencer
       disarmed. If last is rewritten below the state that the armed
       sequencer is in, it goes on after state 3 at state 0
   * - 0x100C
     - TRIG
     - RW
     - [0] trigger flag: reads the flag, write 1 to clear it
   * - 0x1010 + 8 s
     - SEQ_SELECT[s], s = 0 to 3
     - RW
     - [23:0] hit select, bit 6 L + u for unit u of lane L (0)
   * - 0x1014 + 8 s
     - SEQ_COUNT[s]
     - RW
     - [15:0] occurrences, 0 counts as 1 (0)

Lane L, at 0x1100 + 0x100 L:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits (reset)
   * - 0x00
     - ALIGN
     - RW
     - [10:0] start offset in bits (0), [19:16] lock_count (4),
       [27:24] unlock_count (4); 0 counts as 1. A write restarts the hunt
   * - 0x04
     - ALIGN_STATUS
     - RO
     - [0] locked, [26:16] current offset, as the aligner holds them (the
       specification, "Codeword alignment", gives the cycle in which they
       change)
   * - 0x08
     - INJ_CTRL
     - WO
     - [0] START, [1] STOP
   * - 0x0C
     - INJ_STATUS
     - RO
     - [0] busy, [1] done, [2] aborted, [3] overflow (sticky until START),
       [31:16] codeword count of the codeword at stage 1, 0 until codeword 0
       begins
   * - 0x10
     - CAP_CTRL
     - RW
     - [8:0] depth D (0). Write with [16] = 1 to ARM, with [17] = 1 to STOP
       (the depth is written either way). A capture takes D as it stands in
       the cycle of the trigger, so a new depth written before the trigger
       applies and one written after it does not
   * - 0x14
     - CAP_STATUS
     - RO
     - [0] armed, [1] triggered, [2] done. armed reads 0 once done is set
   * - 0x18
     - CAP_WINDOW
     - RO
     - [9:0] count of valid words, [25:16] trigger index. Both change while
       a capture runs and are final once done is set
   * - 0x1C
     - COUNT_CTRL
     - WO
     - [0] SNAPSHOT: copy the counters, [1] CLEAR: zero them
   * - 0x20
     - CW_TOTAL
     - RO
     - codewords checked, snapshot
   * - 0x24
     - CW_BAD
     - RO
     - codewords with a non-zero syndrome, snapshot
   * - 0x28
     - VIOLATIONS
     - RO
     - groups with a code violation, snapshot
   * - 0x2C
     - EVENTS
     - RO
     - events applied, snapshot
   * - 0x40 + 0x20 u
     - MATCH_VALUE_LO[u]
     - RW
     - value [31:0] (0)
   * - 0x44 + 0x20 u
     - MATCH_VALUE_HI[u]
     - RW
     - value [63:32] (0)
   * - 0x48 + 0x20 u
     - MATCH_MASK_LO[u]
     - RW
     - mask [31:0], 1 compares the bit (0)
   * - 0x4C + 0x20 u
     - MATCH_MASK_HI[u]
     - RW
     - mask [63:32] (0)
   * - 0x50 + 0x20 u
     - MATCH_COUNT[u]
     - RW
     - [15:0] target (0), [31] enable (0). A write clears the count

Units from MATCH_UNITS to 5 read 0 and ignore writes. Counters are 32 bits and
wrap.

Pattern tables
--------------

Entry e of lane L is at 0x2000 + 0x800 L + 8 e, bits [31:0] at offset 0 and
[63:32] at offset 4. A write of the low word is held in the lane's staging
register. A write of the high word writes the whole entry, with the staged low
word. The staged word stays until the next low-word write, so one low word can
serve several entries, and dp_resetn clears it to 0. A read of either word
reads the entry. The entry format is given in the specification.

Injection control
-----------------

START is taken only while the lane is locked and no injection runs. At any
other time it is ignored and INJ_STATUS keeps its value. A START that is taken
sets busy and clears done, aborted and overflow. The injector reads entry 0
when the first codeword after START begins at stage 1, so overflow can appear
from then on. Once the list has ended, busy falls and done is set at the
first codeword boundary at stage 1 at which no event read from the table
waits for a later codeword. Entries that were skipped at the end of the list
(late, or a fifth for one codeword) do not hold it back.

STOP while injection runs, a loss of lock, a write of ALIGN and a rate change
end the injection with aborted set and done left at 0. STOP while no
injection runs is ignored. A write with both START and STOP acts as START
alone while no injection runs, and as STOP alone while one runs.

STOP lets the current codeword finish with all of its events. A loss of lock,
a write of ALIGN or a rate change ends the injection. After a loss of lock
decided on a codeword that the receive word sampled at the end of cycle t
completes, the words sampled up to the end of cycle t + 3 keep their events.
After a write of ALIGN, every receive word of the old stream keeps its events
but one sampled in the old hunt's last cycle (specification, "Codeword
alignment"). Later words get none. A codeword that the end cuts can
therefore leave with the events of its earlier words only, and without the
parity change of its type 0 events. A rate change acts once the
delay lines are empty, so it cuts only a codeword whose last words were
never received.

In Gen 3 the injector passes over trit entries as if they were not in the
table. They do not count toward the four events of a codeword, never set
overflow, and are not compared with the count of the codeword being prepared.

The injector examines one entry every four clk_dp cycles. A long run of
entries that are passed over (overflow or Gen 3 trit entries) can delay a
valid entry until its codeword has gone by. Such an entry is then skipped and
sets overflow.

Capture windows
---------------

Word i of lane L's window is at 0x8000 + 0x1000 L + 8 i, bits [31:0] at
offset 0 and [63:32] at offset 4, for i from 0 to 511. Word 0 is the oldest.
Only the first count words (CAP_WINDOW) belong to the capture. A read takes
one wait state.

A capture word reaches the capture ring 8 clk_dp cycles after the receive word
that completes it was sampled at the receive pins. ARM takes effect in one
clk_dp cycle within its AHB-Lite transfer, and the ring takes the words that
reach it in that cycle and later. So a window never starts with a word
completed at the pins more than 8 cycles before the address phase of the ARM
write. Unless the ring has been filled before the trigger, it starts no later
than the first word completed 8 cycles before the end of that transfer.

Programming sequences
---------------------

Bring-up: release hresetn and dp_resetn, write ALIGN for each lane, and poll
ALIGN_STATUS.locked.

Injection: load the pattern table while INJ_STATUS.busy is 0, then write
INJ_CTRL.START. Poll INJ_STATUS.done.

Capture: program the match units and the sequencer, write CAP_CTRL with ARM
and the depth for each lane, write SEQ_CTRL with arm, then wait for trig_out
and poll STATUS.done. Read CAP_WINDOW and then the window words.
