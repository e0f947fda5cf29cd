Featherfoil-PGEN specification
==============================

Featherfoil-PGEN is one engine of a SerDes tester pin ASIC. It drives eight PHY lanes with
pattern data and checks what comes back, one 40-bit PHY word per lane per cycle in each
direction, which is 42.5 Gb/s a lane at 1.0625 GHz. The engine is built in ASAP7 as two
levels. The lane partition ``pgen_lane`` is hardened once and placed eight times. The top,
``pgen_top``, holds the program buffers, the fail logs, the register file and the control
that spans lanes. The ports, registers and their cycle relations are listed in
``interface.rst``, and the numbers there are not repeated here.

Levels
------

======== ============= ============================ ===================================================
level    module        instances                    memories
======== ============= ============================ ===================================================
top      ``pgen_top``  1                            16 x ``fakeram_256x128``, 2 x ``fakeram_256x64``
lane     ``pgen_lane`` ``u_lane0`` to ``u_lane7``   none
======== ============= ============================ ===================================================

The lane is instantiated with no parameter override. Its lane number comes in on the tied
input ``lane_id[2:0]``. The one sizing constant is ``EB_DEPTH`` in ``rtl/pgen_pkg.sv``, the
elastic buffer depth in lane words. It must be even and between 12 and 24, and it is 16.

The top was planned at 15,000 cells of its own and the lane at 26,000. Synthesis gives the
top 8,773 and the lane 26,604 at ``EB_DEPTH`` = 16, by the count below (the sign-off command
counts 26,609 for the lane). Every planned unit is there with its
whole job, so the top's estimate was simply high. The lane's expect queue holds 20 words
where 8 were planned (see Expect queue below). Cells by unit, from the synthesized netlists
of the release 1.5 build (``make unit_cells``, ``scripts/unit_cells.py``), with each gate
counted with the nearest register, memory or lane input that it feeds:

==================== ========= ========
top unit             instances cells
==================== ========= ========
``prog_bank``        8         2,601
``fail_log``         1         1,707
to the lanes' inputs           1,418
``regs``             1         1,306
``fill``             1         1,198
``apb_slave``        1         293
``bond``             1         150
``start``            1         19
other                          81
total                          8,773
==================== ========= ========

============== ========
lane unit      cells
============== ========
``rx_dec``     7,715
``cmp``        5,615
``tx_enc``     3,481
``eb``         3,419
``seq``        2,943
``regs``       1,749
``rx_align``   900
``deskew``     482
``tx_phy``     85
other          215
total          26,604
============== ========

Each word of elastic buffer depth costs about 200 cells, and the register file's copies of
the cfg bus for every lane about 400. The lane's synthesis works to its timing, so a unit
whose source has not changed can still move by several percent from run to run (``cmp``
came to 8,171 cells in an earlier synthesis at the same depth with other reset levels, and
the lane to 28,009).

Clocks and modes
----------------

============== ======================================== ========== =====================================
clock          source                                   period     domain
============== ======================================== ========== =====================================
``clk_core``   top port, tester PLL                     0.941 ns   top and the core side of every lane
``rx_clkN``    PHY CDR of lane N (lane port ``rx_clk``) 0.9408 ns  receive side of one lane
``tx_fwdN``    ``clk_core`` through the lane's gate     0.941 ns   PHY transmit capture
``pclk``       top port                                 10 ns      APB slave
============== ======================================== ========== =====================================

The recovered clocks run between +300 and -5,300 ppm of ``clk_core``. The 0.9408 ns period
is the fast end. Every pair of clocks is asynchronous except ``tx_fwd`` with ``clk_core``.
In the ``scan_shift`` mode every clock runs at 10 ns from its own port and ``scan_en`` is 1.

Resets
------

There is one reset per domain: ``rst_core_n``, ``presetn`` and ``rx_rst_n0`` to
``rx_rst_n7``. Each is asserted asynchronously at a reset synchronizer and released
synchronously. Functional flip-flops take the synchronized reset as a synchronous reset,
because the kit's scan flip-flops have no asynchronous clear. Only the synchronizers are
cleared asynchronously, and no Gray pointer ever is.

The top's core logic and the eight lanes leave reset in the same cycle. The core reset
synchronizer feeds one final stage, copied once per lane and once per top unit, so every
path from the release to a reset flip-flop has the same depth. A ``global_start`` in the
first cycle after the release therefore reaches sequencers that are already running.

A domain in reset drops its side of every crossing to idle, and no port accepts a transfer
while the logic behind it is in reset. What each reset does alone:

================ =======================================================================================
reset            effect
================ =======================================================================================
``rst_core_n``   Lanes and top core logic restart and every register returns to its reset value, so
                 the lanes' transmitters and receivers are disabled until software sets them up
                 again. The receive half of each elastic buffer is reset too, through its own
                 synchronizer, and both pointers restart at zero. APB accesses complete at once with
                 ``pslverr`` and have no effect. ``fill_ready`` and ``fail_valid`` are low.
``rx_rst_nN``    Lane N's aligner and decoder restart, and both halves of its elastic buffer are reset
                 (the core half through a five-stage synchronizer). ``EB restart`` is set in the
                 lane's status, the deskew FIFO is emptied and the lane stops comparing. Expected words
                 keep arriving, so the expect queue fills and ``expect overrun`` sets while the program
                 plays. The lane is compared again only after a new start, marker and release.
``presetn``      The APB slave restarts. A request in flight is dropped on the APB side. The core side
                 finishes the access it holds, so a write can still take effect, and its acknowledge
                 is ignored.
================ =======================================================================================

Lane operation
--------------

Transmit data flows from the program-read pins on the lane's north edge to the TX pins on
the south edge. Received words flow from the RX pins up through the elastic buffer and the
deskew FIFO to the comparator and the fail and counter logic at the north edge.

======== ========= ==========================================================================================
unit     clock     job
======== ========= ==========================================================================================
seq      core      fetches 128-bit instructions, expands literal, repeat, loop and PRBS31 fill into one
                   vector a cycle (drive word, expected word, mask), and schedules SKP and marker slots
tx_enc   core      8b/10b encoder, or 40-bit scrambler and 128b/130b sync-header gearbox
tx_phy   core      TX port register and the ``tx_fwd`` clock gate
rx_align rx        RX port register, comma or sync-header search, 80-to-40 realignment shifter
rx_dec   rx        8b/10b decode or header strip and descrambler, SKP normalization, marker tagging
eb       rx / core elastic buffer of ``EB_DEPTH`` lane words, SKP add and drop
deskew   core      8-word FIFO that holds the marker at its head until ``bond_release``
cmp      core      expect queue, masked compare or PRBS31 check, counters, fail FIFO
======== ========= ==========================================================================================

Lane word
~~~~~~~~~

Every unit from ``rx_dec`` to ``cmp`` passes lane words (``lane_word_t``).

============== ====== ============================================================================================
field          bits   meaning
============== ====== ============================================================================================
``data``       40     8b/10b: bytes 3 to 0 in [31:0] (byte 0 is the first symbol), K flags in [35:32], [39:36] zero.
                      128b/130b: 40 descrambled payload bits, bit 0 first
``valid``      1      the word carries data, SKP or a marker
``skp``        1      SKP word, carries no data (its ``data`` is 0)
``skp_point``  1      a SKP ordered set was removed just before this data word, and no SKP word could be written
``marker``     1      alignment marker word
``code_err``   1      8b/10b code or disparity error, or a bad 128b/130b sync header
============== ====== ============================================================================================

Program format
~~~~~~~~~~~~~~

A program is a list of 128-bit instruction words in a 256-word buffer. Every word read
yields exactly one vector, so the transmit pipeline needs no queue.

============ ====================================================================================================
bits         field
============ ====================================================================================================
[39:0]       ``drive``, the drive word (8b/10b: bytes in [31:0], K flags in [35:32], [39:36] ignored)
[79:40]      ``expect``, the expected word, same layout
[82:80]      ``mask_sel``, one of the eight mask registers (a set mask bit excludes that bit from the compare)
[83]         ``expect_valid``, the vector carries an expected word
[84]         ``drive_prbs``, the drive word comes from the drive PRBS31 generator
[85]         ``expect_prbs``, the expected word comes from the expect PRBS31 generator
[86]         ``loop_arm``, arms loop level ``loop_level`` with the three fields below
[88:87]      ``loop_level``, 0 (outermost) to 3
[96:89]      ``loop_start``, address jumped back to
[104:97]     ``loop_end``, address after whose read the jump is taken
[116:105]    ``loop_count``, extra passes, so the body runs ``loop_count`` + 1 times
[117]        ``last``, arms the program's last address
[125:118]    ``last_addr``, address of the program's last word
[127:126]    reserved, zero
============ ====================================================================================================

The mask register that ``mask_sel`` names is read when the expected word leaves the
sequencer, six cycles after the word's read, so a mask written while a program plays takes
effect from that point.

Fetch rules
~~~~~~~~~~~

The fetch unit takes loop-backs and the program end from stored addresses, so the read
address stream stays one word a vector. After reading address A it looks only at the
innermost armed loop level. If A is that loop's end and passes remain, the next read is the
loop's start. If A is its end and no passes remain, the level disarms and the next enclosing
level is checked at the same address, which lets nested loops share an end word. Otherwise,
if A is the last address, the program ends, and if neither holds, the next read is A + 1. A
loop jump at the last address is taken before the program end.

The decision after reading a word can only see the fields of words read at least two reads
earlier, because the word in the lane's input register is forwarded to the fetch unit but the
word being read is not. This gives the arming rules:

* A word that arms a loop must be read at least two reads before that loop's end word. A
  word therefore cannot arm its own repeat, and a repeat of one word (start equal to end)
  is armed by a word two or more reads ahead of it.
* A word that arms ``last`` must be read at least two reads before the last word. Word 0
  normally carries ``last``, so a program has at least three words.
* Loops nest properly, with deeper level numbers inside. Arming a level again inside an
  outer body reloads its count, which is how an inner loop restarts on every outer pass.
* No word in the last two reads of an enclosing loop's body may arm a deeper level for a
  loop that lies outside that body. The new level would be the innermost armed one at the
  enclosing loop's end and hide it.

For example, with words 0 to 9, word 1 can arm level 0 over words 3 to 8 with count 2, and
word 4 can arm level 1 over words 6 to 7 with count 4. Words 6 and 7 then run five times on
each of the three passes of words 3 to 8, because word 4 reloads level 1 on every pass.

A program boundary (a start or a program end) clears every loop level and ``last``, so the
first words of every program must arm them again. The loop and ``last`` fields of the two
words read last before a boundary are ignored. When a program ends with ``loop_program`` set,
the next vector slot reads address 0, with no gap, and ``prog_buf`` toggles first if the lane
sampled ``seq_swap`` high two edges before that read and no toggle happened in the last four
cycles. The hold covers the time that ``seq_swap`` needs to fall after a swap. Without
``loop_program`` the next vector slot goes out idle and the sequencer stops until the next
``seq_start``. ``stat_running`` is high from the start, marker wait included, until that idle
slot.

A ``seq_start`` is taken at any time. It begins at address 0 of the current buffer, after
the same swap check, clears the loops, reloads both PRBS seeds and empties the expect queue
and the deskew FIFO. For a start the check uses ``seq_swap`` as the lane samples it one edge
after ``seq_start``. Vectors that were already read still go out. ``prog_buf`` never changes
inside a program.

Starting a program
~~~~~~~~~~~~~~~~~~

The sequencer registers ``seq_start`` at its input, and the scheduler decides the slots
from the next cycle. Every start sends a SKP directly ahead of its marker, so that a start
never stretches the SKP cadence (see the transmit schedule below). In 8b/10b mode the start
takes a SKP slot and the marker the slot after it, and the first program word is read five
cycles after the lane samples ``seq_start``. The first vector follows the marker directly,
except with ``SKP_INTERVAL`` = 1, where the cadence puts a SKP slot between them and the
first read comes six cycles after the start. Every start sends its own SKP word and marker,
except a start in the marker's own slot, which shares it.

In 128b/130b mode ordered-set blocks must begin on a block boundary, so the start waits for
the next boundary, sends a SKP block there and the marker block at the boundary after it.
The first program word is read 9 to 12 cycles after the lane samples ``seq_start``,
depending on the block phase. A start that comes while an earlier start still waits for its
SKP or marker block shares them. Its marker then leaves sooner after it than a marker of its
own could, by up to three cycles. The block phase counts from reset in both modes, whatever
the configuration, so all lanes that left reset together have the same phase and start on
the same cycle.

The marker therefore leaves between 0 and 6 cycles after the earliest cycle that any start
allows. Each lane counts this delay d from its own start to its marker slot and applies the
bond release d cycles after it samples it (see deskew and bonding below).

Transmit schedule
~~~~~~~~~~~~~~~~~

The sequencer decides at the read, for every cycle, what the encoder will send in that slot:
a vector, a SKP, a marker, a pause or idle. The slot type travels with the vector down the
pipeline, and the encoder carries it out without deciding anything itself. Because the
schedule is fixed at the read, every vector reaches the PHY pin the same number of cycles
after its read, on every lane and in both modes.

In 8b/10b mode a SKP word follows every ``SKP_INTERVAL`` other slots (46 by default, one SKP
word in 47). The count runs on through starts and counts the marker slot, and the SKP word
that a start sends restarts it. Before a start and
after a program that does not loop, every slot is a SKP word, which gives the far end's
aligner commas to lock on.

In 128b/130b mode four 130-bit blocks fill 13 PHY words. The stream of 40-bit vectors is the
payload of data blocks, cut every 128 bits, so a vector can straddle two blocks and an
ordered-set block between them. The scheduler replays the gearbox's bit accounting, and a
slot takes a new vector only when its 40-bit window needs more payload than is pending.
Without ordered sets the vector stream stalls one cycle in 65 (64 vectors in 65 cycles).
A SKP block follows every ``SKP_INTERVAL`` other blocks, data and marker blocks alike, and
the stream stalls for it too. As in 8b/10b mode the count runs on through starts, and the SKP
block that a start sends restarts it.
``SKP_INTERVAL`` must be set to 32 in this mode, because the reset value of 46 is too long
for the far end to follow -5,300 ppm (see the sizes below). While idle the encoder sends data
blocks of zero payload, scrambled, and SKP blocks at the interval.

The marker block follows the start's SKP block, on a vector boundary and a block boundary.
Payload that is pending when a marker block begins (the part of a vector that did not fit
in the last data block, or idle payload) is dropped. The scrambler then takes exactly those
bits back out of its history, one cycle later during the marker block, so that its state
again matches the bits on the line and the far end's descrambler stays in step. The
receiver cuts lane words from bit 0 of the first data block after the marker, so received
words line up with the vectors.

``SKP_INTERVAL`` must be at least 1 in both modes. A value of 0 sends only SKP. The mode is
changed only while the lane is stopped. With ``tx_enable`` low the TX port register holds 0
and ``tx_fwd`` stops, while the sequencer and the expected words run on.

Transmit pipeline
~~~~~~~~~~~~~~~~~

Counting from the clock edge at which the program buffer reads the word (E0), the lane's
input register captures it at E1. Decode (PRBS fill, mask choice) at E2, expansion into the
encoder's 40-bit word at E3 and two encoder stages follow, and the TX port register is loaded
at E6. That is six cycles from read to pin, the same in both modes and on every lane, against
a limit of 9. The expected word and its mask leave the sequencer in the cycle the vector
reaches the TX port register.

PRBS fill
~~~~~~~~~

Both PRBS31 generators use the polynomial 1 + x^28 + x^31 of the link test in *A Novel
Architecture Prototype of Space Solid State Recorder*, section 4.2.2, so each new bit is the
XOR of the bits 28 and 31 places before it. A generator holds the 31 most recent bits, bit 0
the oldest, and a vector takes the next 40 bits, bit 0 first. The output is not inverted.
Each generator is loaded from its seed register at every start and advances 40 bits on every
vector whose ``drive_prbs`` (``expect_prbs``) bit is set, whether or not it carries an
expected word. An all-zero seed gives all zeros.

In 8b/10b mode a PRBS word keeps bits [31:0] and has [39:32] zero, so it carries no K flags.
The generator still advances 40 bits a vector, so the line carries 32 of every 40 sequence
bits. Expected PRBS words follow the same rule, so an expect generator with the drive seed,
used on as many vectors, reproduces the drive words in order.

Line formats
~~~~~~~~~~~~

PHY word bit 0 is sent first.

8b/10b uses the standard code. Symbol i of a word occupies bits [10i+9:10i], with code bit
*a* at the lower index. The running disparity carries from symbol 0 to symbol 3 and on to
the next word. K28.5 is the comma used for alignment, as in the physical layer described
in *Key technologies and applications of integrated high-performance storage and data
transmission system for satellites*, section 2.1.

============ =======================================================================
word         symbols, first to last
============ =======================================================================
SKP          K28.5 (COM), K28.0, K28.0, K28.0
marker       K28.3, D0.0, D0.0, D0.0
vector       the drive word's four bytes with their K flags
============ =======================================================================

The encoder sends a K flag only on the twelve control codes (K28.0 to K28.7, K23.7, K27.7,
K29.7 and K30.7). A K flag on any other byte is sent as that data byte, which the receiver
then reports with its K flag clear, so the expected word must have it clear too. Three drive
words are reserved for the link itself. A vector must not contain K28.5, which would open a
SKP set at the receiver, must not start with K28.0, which after a SKP slot would be taken
into the set, and must not equal the marker word.

A far end may add or drop single K28.0 symbols, so a received SKP set is COM followed by one
to five K28.0.

128b/130b blocks carry a two-bit sync header, (0, 1) for a data block and (1, 0) for an
ordered-set block in the order sent, then 128 bits, byte 0 first, each byte LSB first.
Data payload passes through the self-synchronizing scrambler 1 + x^39 + x^58, which
advances over data payload bits only and starts from all ones at reset. Ordered sets are not
scrambled.

============ =====================================================================================
block        payload
============ =====================================================================================
SKP          0xAA repeated 12 times, then 0xE1 and three 0x00. A far end adds or drops groups of
             four 0xAA, so a received SKP block has 8 to 24 bytes
marker       16 bytes of 0x1E
data         128 scrambled payload bits
============ =====================================================================================

Receive path and SKP normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 8b/10b mode the aligner searches K28.5 at all 40 bit positions of the two newest words
and locks to a symbol phase after three commas there with none at another phase in between.
It drops lock after four words with code errors within any sixteen consecutive words. Word
framing is left to the SKP repacker, and after lock nothing is written until the first SKP
set fixes it. In 128b/130b mode the block parser searches all 65 even bit positions of a
130-bit frame at once. Each position counts the headers in a row that read as a data header or
as the header of a SKP or marker block, and a SKP block carries its count on to the header
that its 0xE1 byte points to, so a far end that adds or drops SKP bytes does not restart the
search. The parser locks at the first count to reach 16. If none does within 64 words, the
bit parity is wrong, and the parser asks the aligner for a one-bit slip and searches again
after an 11-cycle hold-off. It unlocks on 4 bad headers within any 64 consecutive headers.
Lock comes at most 150 ``rx_clk`` cycles after the ``CTRL`` write that sets ``rx_enable``, or
75 when the parity is right (see the sizes below), with at most one SKP block in any 16
consecutive blocks. A received word reaches the elastic buffer 7 cycles
after the pin in 8b/10b mode and 9 in 128b/130b mode.

The far end adds or drops SKP in its own link's unit, one symbol in 8b/10b and four bytes in
128b/130b. A whole-word elastic buffer cannot follow that directly, so ``rx_dec`` removes
every received SKP ordered set, whatever its length, and repacks the symbols after it onto
word boundaries, dropping any partial word in front of the set. In 128b/130b mode the SKP
block's length is found from where its 0xE1 byte falls, and one with no 0xE1 in an allowed
place is taken as 130 bits and is not a code error. The places where a longer SKP block
would carry its 0xE1 lie in the next block, so a SKP block that has lost its own 0xE1 takes an
0xE1 that the next block carries there as its end. The block is then read at that length, the
lane loses block lock, and the rest of that run miscompares.

In the set's place ``rx_dec`` writes at most one SKP lane word, and only into a free write
slot. The write port takes one lane word a cycle, and after a shortened set the repacked
data can fill every slot for a while. A far end at -5,300 ppm that drops one K28.0 from every
set delivers 187 symbols in 46.75 ``rx_clk`` cycles, which after removing the set are 46
data words. With a SKP word as well, that would be 47 writes in 46.75 cycles, and the
repacker would overflow. So the SKP word waits for the first cycle without a data word, and
if a data word takes the slot first, that word carries ``skp_point`` instead and the elastic
buffer may insert SKP words in front of it. A second set that is removed while one is still
pending merges with it. A pending SKP passes a marker word, which never carries
``skp_point``.

In 128b/130b mode a block with a bad sync header is treated as a data block, and the lane
words that take its bits carry ``code_err``. ``rx_dec`` cuts data payload into lane words from
bit 0 of the first data block after a marker block. Data words are also written before the
first marker, which keeps the elastic buffer fed, and the deskew FIFO drops them. The marker
word carries data 0 in 128b/130b mode and the decoded marker in 8b/10b mode.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds ``EB_DEPTH`` lane words in flip-flops. The write side runs on
``rx_clk`` and writes every valid word, together with the lap bit of its write pointer. The
write pointer counts modulo 2 x ``EB_DEPTH`` in a cyclic Gray code of that length, the middle
segment of the reflected code of the next power of two, so that the wrap also changes one
bit. It is registered on ``rx_clk`` and crosses through a two-flop synchronizer on each bit.
No read pointer crosses back, because the write side never waits. A word that the writer overwrites
before it is read is found at the read by its lap bit and reported as an EB overflow.

The core side loads the head word and the word behind it into registers a cycle ahead, so
the drop and add decision works from core flip-flops alone and is taken in the cycle that
outputs the word. The fill that the core side sees trails the true fill by the crossing, so
LOW, TARGET and HIGH are compared with the seen fill plus a lag allowance, the constant
``FILL_LAG`` in ``eb.sv`` (1 word). ``EB_FILL`` reports the seen fill.

After reset or an empty read, the read side waits until the fill reaches TARGET. From then on,
every core cycle:

* In 128b/130b mode one core cycle in 65 outputs nothing, to match the 64 words in 65
  cycles of the receive side.
* Add: the head is a SKP word or carries ``skp_point``, and the fill is below LOW. A SKP
  word is output and the head stays. This repeats every cycle until the fill reaches
  TARGET, but for at most the set's own write gap plus one word. Each entry carries the
  write slots left empty in front of it, so the word behind a SKP word tells the gap of the
  SKP set alone. A SKP word with nothing behind it is also output again, with the head
  kept, while the fill is below LOW, because the next word may still be crossing. A SKP
  word whose next word is a marker that has crossed is no add point, so that the marker
  reaches the head below TARGET and leaves in the cycle that the fill reaches it.
* Marker: the head is a marker and the fill is below TARGET. A SKP word is output and the
  marker stays, every cycle until the fill reaches TARGET.
* Drop: the head is a SKP word, the fill is above HIGH and a second word is there. The SKP
  word is discarded and the word behind it is output in the same cycle.
* Otherwise the head is output. A read with nothing to output is an EB underflow, and the
  read side waits for TARGET again.

LOW and TARGET default to ``EB_DEPTH`` - 6 and HIGH to ``EB_DEPTH`` - 5 (10, 10 and 11).
The add that repeats up to TARGET matters in 128b/130b mode. Each SKP block, 130 line bits or
about 3.2 word times, becomes a single SKP word, so the buffer falls about 2.2 words at every
SKP block even at 0 ppm. An add of one SKP word a block would let it run empty after a few
blocks.

A marker block costs the buffer about as much, but brings no SKP word. Its 130 bits and the
payload dropped in front of it leave a write gap of three or four words, and the marker word
is written at the end of that gap. The start's SKP block directly ahead of it adds its own
gap, so a marker reaches the head with a fill that depends on those gaps, on where the
block boundaries fall in the received words and on the depth. The marker's wait at the head
takes all of that out: the marker always leaves with TARGET words written behind it, so its
time through the buffer depends only on when those words arrive, and the same holds at
every start and every accepted depth. The SKP words output while it waits go to the deskew
FIFO ahead of the marker, which drops them. For example, a marker that reaches the head
with a seen fill of 3 and a TARGET of 10 waits about six cycles, and the word behind it then
leaves with the fill at TARGET, so no refill follows the marker and the compares start
directly behind it.

A reset of either side resets both halves of the buffer, each through its own reset
synchronizer fed from the raw receive reset and a registered copy of the core reset. The
core half keeps five synchronizer stages, so the cleared write pointer has crossed before
the core half leaves reset, even after a very short pulse. Both pointers restart at zero.
A receive reset alone sets ``EB restart``.

Deskew and bonding
~~~~~~~~~~~~~~~~~~

The compare-start cycle is the top's ``BOND_START`` register, counted in core cycles from
``seq_start``. The top's bonding control counts to it and sends ``bond_release`` so that it
reaches all eight lanes in that very cycle through equal pipeline depth, with no round trip
through the lanes. A new start restarts the count. Each lane acts on the release d cycles
after it samples it, where d is its marker's delay beyond the earliest cycle that any start
allows (see starting a program). A lane takes d from the cycles between its ``seq_start``
and its marker slot, so d is 1 for an 8b/10b start and 3 to 6 for a 128b/130b start's own
marker, set by the block phase and equal on every lane, and smaller for a start that shares
an earlier start's marker. The release then keeps one distance from the marker's departure
at every start, and since the elastic buffer lets every marker go with TARGET words behind
it, also from the marker's arrival at the deskew FIFO, so one ``BOND_START`` serves every
start of a setup. A release that comes before the marker has left acts at once and finds the
lane late. A release in the start cycle itself (``BOND_START`` = 0) never starts a compare,
because the start empties the deskew FIFO.

Before a release, each lane's deskew FIFO drops words until a marker arrives, holds the
marker at its head and queues later words (SKP words included) behind it. A later marker
replaces the held one. ``bond_ready`` is high while the marker is at the head and the FIFO
has not overflowed. From the release to the next start it holds the lane's judgement of the
release instead, 1 for a good release, and the top loads ``BOND_STATUS`` from it seven
cycles after the release, once every lane has acted. A marker that arrives up to 7 words before the release fits. An eighth
word behind the marker is an overflow, which empties the FIFO and is reported at once. The
lane then waits for the next marker, which clears the overflow.

At the release a ready lane pops the marker. From then on a word leaves the FIFO only when
a word arrives from the elastic buffer, and an empty FIFO passes the arriving word straight
on. The FIFO therefore keeps the depth it had at the release, and every lane delays its
stream by the words it held, which is what lines the eight lanes up. With d = 0 the release
acts in the cycle it reaches the lane pin. The first compare comes one cycle after the
release acts. A lane whose marker is late or whose FIFO overflowed
records that in its status, is not compared and stays parked until the next start. The top
only gathers ``bond_ready`` as status. The PRBS31 check starts the same way, so a far end
that sends its own PRBS31 also sends a marker ahead of it.

Compare
~~~~~~~

Compare follows the tester's vector model, which needs a far end that loops the tester's
own words back. A vector carries what is driven and what is expected in the same tester
cycle, and the program author places expected words at the calibrated round-trip latency.
A start empties the 20-word expect queue, which then takes the expected words, with their
masks resolved, of the vectors that the new program reads. The sequencer marks the start in
the expected stream, and the expected words of vectors read before it, which still reach the
comparator up to nine cycles after the start, are dropped ahead of the mark. Transmit SKP slots carry no expected word and received SKP words and markers are not
compared, so the expected stream has no SKP in it. After the release each valid received
data word is compared with the queue head, which it pops. An expected word that finds the
queue full sets ``expect overrun`` and is dropped. A received word that finds the queue
empty sets ``expect underrun`` and is not counted. Idle zero-payload words after a program
ends in 128b/130b mode, and the last received words of any program whose expected words
trail its drive words, do this, so ``expect underrun`` is normal at the end of a run.

The queue must not start empty, because received words also arrive early now and then, and
it must have room for words that arrive late. A received word reaches the compare earlier or
later as the elastic buffer's fill and the far end's latency move, and in 128b/130b mode
each SKP block also stops the expected words for three to four cycles at the transmitter
about a round trip before the refill after the same block stops the compares. The program
author places the first expected word so that it enters the queue 7 cycles before the lane
acts on the release in 8b/10b mode, where the queue then holds 7 words, with an eighth
arriving, at the first compare one cycle after the release. In 128b/130b mode the queue
moves much further, so the first expected word enters 12 cycles before the release acts and
the queue holds 12 words at the first compare. It then stays between 3 and 17 words at every
accepted elastic-buffer depth and every SKP block length that a far end may send (see the
sizes below). The exact cycle relation is in ``interface.rst``.

A far end that sends its own PRBS31 on its own clock is checked by the self-seeding PRBS31
mode (``cmp_prbs``) instead, which needs no expected stream. In 8b/10b mode the checker takes
data bits [31:0] of each word as 32 consecutive sequence bits, in 128b/130b mode all 40 bits.
At every release the first received data word seeds it. Its first 31 bits are loaded and not
compared, and every later bit is predicted and compared. The checker does not reseed on
errors, so a slip at the far end shows as a burst of errors. Masks do not apply in this mode.

Three 48-bit counters count bits compared (unmasked bits), bit errors and word errors. A
word passes a four-stage count pipeline before it reaches them. If an increment would take
any of them past 2^48 - 1, all three keep their values from then on and a sticky overflow
bit records it, so their ratio stays valid. The bit error rate of a run is bit errors divided
by bits compared. The confidence of a run with few errors follows *A Novel Architecture
Prototype of Space Solid State Recorder*, section 4.2.1.

A word with any error pushes a 64-bit fail record (error bits, low 21 bits of the compared
word's index since the release, ``lane_id``) into a 4-record fail FIFO. A record that finds
the FIFO full is dropped and counted in ``FAIL_LOST``.

Top operation
-------------

============== ======= =======================================================================================
unit           clock   job
============== ======= =======================================================================================
apb_slave      pclk    APB3 slave, passes each access to the core side by a request/acknowledge handshake
regs           core    configuration, play control, status, counter strobes, interrupt, lane windows
fill           core    256-bit fill stream into the target lane's idle program buffer
prog_bank x8   core    a lane's two program buffers, ping-pong
bond           core    compare-start count and ``bond_release``
start          core    ``global_start`` to all eight sequencers in the same cycle
fail_log       core    round-robin collection of fail records into two 256x64 logs, drained as a stream
============== ======= =======================================================================================

The APB slave passes every access to the core side by a four-phase handshake, holding
address, direction and data still while the request is high. Request, acknowledge, the
interrupt and the core reset cross through synchronizers, and address, write data and read
data are taken only behind the handshake.

Each lane plays from one of its two program buffers while the other is filled. The buffer
that the lane's ``prog_buf`` selects answers its reads, and fill writes go to the other one,
so a lane never reads a buffer that is being written. A fill beat writes its two 128-bit
words to consecutive addresses, one a cycle, so the fill unit takes a beat every second
cycle. A burst's target lane is ``FILL_LANE`` when ``fill_ready`` rises for its first beat,
and it stays fixed until the beat with ``fill_last``. The last write marks the idle buffer
loaded, which the lane sees as ``seq_swap``. ``fill_ready`` then stays low for that lane until
the lane has swapped the buffer in, which empties the old active buffer for the next fill.

The fail log takes at most one record a cycle from the lanes' fail FIFOs, offering
``fail_rec_ready`` to one lane a cycle in round-robin order from a registered grant. The grant
is chosen from the valid flags of the cycle before, so a grant that finds the FIFO empty is
wasted. One log collects while the other is read out in address order through a four-entry
queue to the fail stream. The logs swap when every record of the draining log has been read
and the collecting log holds at least one. A record taken while the collecting log is full
is lost and counted, so records kept, records lost at the top and records lost in the lanes
add up to the failing words. With ``CTRL.fail_enable`` low no records are taken, and the lanes
count what they drop. Each lane's fail FIFO keeps its first four records, and the fail log
takes them once ``fail_enable`` is set again.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - item
     - value
     - reason
   * - SKP interval, 8b/10b
     - 46
     - one symbol a set covers 5,300 ppm only if sets come every 47.2 words or sooner
   * - SKP interval, 128b/130b
     - 32
     - one 32-bit step a SKP block covers 5,300 ppm only if the interval is at most 45 data
       blocks, and 32 gives 7,460 ppm
   * - 128b/130b lock
     - 150 ``rx_clk`` cycles
     - 4 through the register port and the receive synchronizer, 11 while the look-ahead
       window fills, 64 and 11 more for a wrong bit parity (search, slip, hold-off), 55 to the
       16th header, which lies at most 128 + 15 x 130 + 64 = 2,142 bits (54 words) in with one
       24-byte SKP block among the 16, and 5 into ``stat_locked``
   * - ``EB_DEPTH``
     - 16
     - the planned depth. With the reset levels of 10, 10 and 11 the fill keeps 1 word from
       the top, and at the bottom it comes down to a SKP word that the buffer holds (a
       margin of 0 words), at +300 and -5,300 ppm in both modes
   * - deskew FIFO
     - 8 words
     - marker plus 7 words. A lane's marker moves by up to 3 words from one start to the
       next, which leaves 2 words (1.9 ns) for PHY, channel and far-end skew, counted between
       the receive clock edges that bring the words ending the lanes' marker blocks (1 word,
       0.94 ns, in serial bit time), and a word of margin each way
   * - expect queue
     - 20 words
     - 12 words at the first compare in 128b/130b mode, after which the queue stays between
       3 and 17 words, also with far ends that vary their SKP blocks
   * - fail FIFO
     - 4 records
     - a burst of four failing words on all eight lanes at once is kept whole
   * - counters
     - 48 bits
     - 2^48 bits take 110 minutes at 42.5 Gb/s, and a 10^-14 run needs 3 x 10^14
   * - lane outline
     - 55.188 x 165.51 um
     - planned at 49 x 147 um for 26,000 cells at 0.16 um2 routed, 58% utilization, 1:3, and
       set from the routed cell area of the 16-word lane
   * - fill rate
     - 1 word a cycle
     - every program word must expand to about 8 vectors for gap-free ping-pong

SKP interval
   At -5,300 ppm the two clocks slip one symbol every 1 / 5.3 x 10^-3 = 189 symbols. A far
   end that moves one K28.0 a set needs a set at least every 189 symbols, which is 47.2
   words, so one SKP word in 47 slots (``SKP_INTERVAL`` = 46) is the longest interval that
   works. It gives 5,319 ppm. In 128b/130b mode the far end moves 32 bits a SKP block, and
   with N data blocks an interval spans (N + 1) x 130 bits, so 32 / ((N + 1) x 130) must
   reach 5.3 x 10^-3, which holds up to N = 45. With 32 the range is 7,460 ppm, and the
   reset value of 46 would give only 5,240 ppm. Our own elastic buffer moves whole 40-bit
   words and has range to spare in both modes.

Elastic buffer depth
   The buffer is 16 words deep, as planned, which costs about 800 cells against a depth of 12
   (run record ``runs/lane_eb_depth.rst``). The seen fill (``EB_FILL``) trails the true fill
   by the three or four words still crossing, and the levels are compared with the seen fill
   plus 1. With the reset levels an add point at a seen fill of 8 or less therefore adds SKP
   words until it reads 9, and a SKP word at the head is dropped at 11 or more. A read needs
   a seen word, so we count the margin at the bottom as the lowest seen fill less 1 word. At
   the top the true fill, up to 4 words more than the seen fill, must stay within the 16
   words.

   The recovered clock is at most 300 ppm fast but up to 5,300 ppm slow, and every 128b/130b
   SKP block costs the buffer words, so most of the depth is needed below the levels. We
   therefore set them from the top of the buffer: LOW = TARGET = ``EB_DEPTH`` - 6 = 10 and
   HIGH = ``EB_DEPTH`` - 5 = 11. LOW equals TARGET because the low cases start from the
   lowest fill at which an add point adds nothing. With LOW below TARGET the fill can rest at
   LOW - 1 after a short SKP block. With 9, 10 and 11, for example, the lane bench read a
   seen fill of 2 in 35 of 240 seeds of ``test=prbs130,ppm=-5300``.

   The cases that bound the buffer work out as follows.

   * A far end that has added two groups of 0xAA sends a 24-byte SKP block of 4.85 word
     times, which costs 3.85 words. From a seen fill of 9 after the last add point, the
     block, the drift over a SKP interval at -5,300 ppm (107 words x 5.3 x 10^-3 = 0.6 word)
     and the read pause against the receive gap (1 word) leave 3.6 words, so the seen fill
     falls to 3.
   * A far end may also change its SKP block lengths from one block to the next, between 8 and
     24 bytes, while it follows its clock. An add run is held to its set's own gap, and the
     lane bench saw the seen fill rest at 7, two below its level, between add points. A
     24-byte block then leaves six empty write slots behind its SKP word, and the seen fill
     falls to 1, the SKP word alone. That is a margin of 0 words in the measure above. The
     buffer does not run empty there, because a SKP word with nothing behind it stays at the
     head and is output again while the fill is below LOW. The write gap always lies behind
     the set's SKP word, so every fall of this kind ends on such a word.
   * A start sends its SKP block directly ahead of its marker block, whose write gap of three
     or four words lies in front of the marker word. The buffer drains through both gaps to
     the start's SKP word, which holds the head as above, and the marker then waits at the
     head until the fill is back at TARGET.
   * Above HIGH the seen fill can sit at 10 without a drop and gain a word of read pause or
     write burst before the next SKP word reaches the head, since the drift at +300 ppm is
     only 0.03 word a SKP interval. At a seen fill of 11 and 4 words crossing the true fill
     is 15, a margin of 1 word. A start comes to the same 15, because the read side begins
     a cycle after the seen fill reaches 9 and a 128b/130b pause can fall in that cycle.

   In 8b/10b mode a SKP set becomes a single SKP word and the fill falls by only 0.25 word a
   SKP interval at -5,300 ppm, so one added SKP word at a time holds the seen fill at 8 to
   11, and the crossing lag can show it a word lower. That is 6 words from the bottom, and
   the top is as above. The reset levels therefore serve both modes, and software need not
   write ``EB_LEVELS``. Over 240 seeds each of ``test=prbs130`` and ``test=prbs8`` at +300
   and -5,300 ppm, the lane bench read a seen fill between 3 and 11 words in 128b/130b mode
   and between 7 and 10 in 8b/10b mode, where the case lowers HIGH to TARGET to force a
   drop, with no underflow or overflow. ``make eb_depths`` runs the lane bench's ``queue130``
   case at depths 12, 16 and 24, from +300 to -5,300 ppm, with far ends that keep their SKP
   blocks and with far ends that vary them. Its 193 runs read a lowest seen fill of 1 at
   depths 12 and 16 and 9 at 24 (TARGET - 9), and no underflow or overflow.

Deskew FIFO
   Markers leave every lane in the same cycle, and each lane acts on the release a fixed
   number of cycles after its marker left, so the marker's arrival at the deskew FIFO, and
   with it the FIFO's depth at the release, follows the lane's round trip. Every elastic
   buffer lets its marker go with TARGET words behind it, so the buffer's fill at the marker
   does not enter. What still moves a marker from one start to the next is where the data
   block behind it falls in the received words, since the marker block begins 10 to 40 bits
   into its slot's word while d counts whole cycles, and the crossing of the write pointer
   into the core clock. Together they move a lane's marker by up to 3 words over a setup's
   starts: 3 at elastic-buffer depths 12 and 24, at most 2 at depth 16 and none in 8b/10b
   mode, over 18 setups a depth at 0 ppm with ``BOND_START`` stepped over the range and ten
   random starts at each value (``runs/release_1_6.rst``). Of the 8 depths that the FIFO
   allows at the release (the marker alone to the marker and 7 words), 3 go to that
   movement and 2 to PHY, channel and far-end skew, which leaves a calibrated range of at
   least 3 values, whose middle has a word of margin each way. That skew counts between the
   receive clock edges at which the words that end the lanes' marker blocks reach the
   ``rx_data`` pins. Each PHY frames its words on its own, so markers that lie s apart in
   serial bit time reach the pins in words up to a word further apart or nearer, and in
   serial bit time the allowance is 1 word (0.94 ns). The top bench's ``bond_prbs`` runs of
   ``make bond_depths`` (depths 12, 16 and 24) found ranges of 6 to 8 values at 0 ppm
   without skew, 4 to 6 with the odd lanes 2 words later than the even ones and 4 to 6 with
   far ends at mixed rates, and every start at the middle found every lane ready.

Expect queue
   After the release the expected and the compared streams drift against each other by the
   elastic buffer's movement within its band (TARGET - 9 to TARGET + 3 words seen), the far
   end's latency, which moves by up to two words when the far end varies its SKP block
   lengths, the 128b/130b pause phases (1 word) and the SKP block transient. At the
   transmitter a SKP block stops expected words for three to four cycles, and about a round
   trip later the refill after the same block stops the compares. In the lane bench's
   128b/130b runs with far ends that vary their SKP blocks, a 16-word queue with 9 words at
   the first compare moved between 1 and 14 words and ran empty in mid-run in 4 of 600
   runs; with 10 words it reached 15, and with 11 it overran. The queue therefore holds 20
   words, with 12 at the first compare in 128b/130b mode. Over the 193 runs of ``make
   eb_depths`` (depths 12, 16 and 24, +300 to -5,300 ppm, steady and varying far ends) and
   210 more with varying far ends (seeds 5 to 11) it stayed between 3 and 17 words, 3 words
   from empty and from full. A 24-word queue would keep 4 and 6 words, but its routed
   cells took 64.1% of the lane's rows, against the 58% that the lane is planned at. An
   8-word queue with a four-word lead over- and underran in every 128b/130b loopback run.

Fail FIFO
   The top serves each lane at least once in eight cycles. When every lane fails at once,
   each FIFO holds four records until its turn, so a burst of up to four failing words on
   all lanes loses nothing. Longer bursts are counted as lost rather than stalling the
   compare.

Counters
   A 95% confidence that the error rate is below 10^-14 with no errors needs
   -ln(0.05) / 10^-14 = 3.0 x 10^14 bits, about 118 minutes of one lane at 42.5 Gb/s. That is
   more than 2^48 = 2.8 x 10^14, so the counters saturate together with a sticky overflow
   bit rather than wrap, and software takes a snapshot and clears them (one ``CNT_CTRL``
   write does both) at least every 100 minutes and adds up the intervals.

Lane outline
   The lane is planned at 26,000 cells. Synthesized cells come to about 0.14 um2 each, and
   scan, the clock tree and repair add 8 to 24%, so routed cells take about 0.16 um2. At 58%
   utilization that is 26,000 x 0.16 / 0.58 = 7,170 um2, which at 1:3 is 49 by 147 um (48.978
   by 146.88 um on the site and row grid). With the 16-word elastic buffer the lane
   synthesized to 28,009 cells in a first pass, and that routed lane held 5,057 um2 of cells
   and taps. At 58.4% that needs 8,660 um2 of core, and 1:3 on the die gives the outline
   that is built: a die of 55.188 by 165.51 um, or 9,134 um2, which must stay within 9,200
   um2. The lane has since grown (the block-lock search of release 1.4, the 20-word expect
   queue of 1.5). Its rows reach to 0.54 um from the die's edges, a core of 54.108 by
   164.43 um (1,002 sites by 609 rows, 8,897 um2), and its scan chains run through one clock
   gate's flops at a time, since a shift path between two gates' branches misses hold and
   takes a buffer (655 hold buffers against 2,138 with chains across the gates). The routed
   cells and taps take 5,233 um2, 58.8% of the rows, within the band of 55 to 61% that the
   own check ``lane_outline`` holds (release 1.6, ``runs/release_1_6.rst``).

Fill rate
   The fill stream delivers one 128-bit program word a cycle for all eight lanes together,
   while each lane plays up to one vector a cycle. A lane's next program of W words can only
   be loaded in its turn, so a round of eight fills takes about 8 W cycles, and each program
   must play at least that long. On average every program word must therefore expand to
   about eight vectors (7.8 in 8b/10b, where one slot in 47 is a SKP), through repeats, loops
   and PRBS fill. For example, a 200-word program that plays 2,000 vectors keeps eight lanes
   busy without a gap.

Floorplan
---------

The lane is a 1:3 outline with its short edge south to the PHY, planned at 58% utilization of
the routed cells (58.8% in release 1.6, see the lane outline above), routed on M1 to M6. The
south edge carries the PHY pins, the TX group west of the RX group, each clock pin in the
middle of its group. All other pins are on the north edge. The receive domain is kept in the
southern third, so that the ``rx_clk`` tree is short.

The top places the eight lanes in a row along its south edge, lane 0 west, in one
orientation and at most 10 um apart, above a thin strip of rows for the port buffers. Each
lane's two program buffers stand north of it as a pair whose pin edges face each other across
a 14.4 um channel that holds the lane's read mux. The two fail logs stand at the west end of
the same row, one on the other, and there is no logic band above the row. From south to north
(heights in um):

================ ========= ===================================================================
part             height    holds
================ ========= ===================================================================
core margin      2.16      no rows
port strip       4.32      the PHY ports' buffers and hold delay cells, right under their lane
                           pins (6.48 in 1.0.1)
lane row         165.51    ``u_lane0`` to ``u_lane7`` at a 60.048 um pitch, 4.86 um apart, as in
                           1.0.1
tree strip       9.45      the ``clk_core`` H-tree, the lanes' north-edge pins' logic, and the
                           buses that run along the row (5.13 in 1.0.1)
buffer row       84.00     sixteen 256x128 program buffers, the two 256x64 fail logs stacked
                           (2 x 42.00, one buffer high), the read muxes, and the top's logic
                           in the channels and gaps
north strip      4.56      the fill ports' buffers and registers and the fill staging, with
                           the core clock, reset and scan ports
core margin      2.16      no rows
die              272.16    by 492.048 um: 133,916 um2 (1.0.1: 311.04, 153,047 um2)
================ ========= ===================================================================

The program buffers start on the 2.16 um grid, which with the SRAMs' height sets the strips'
sizes: the tree strip takes the rows that the port strip gives up, and the north strip ends
on the grid too.

The fail logs face the west edge, where the fail stream and APB ports stand, across an 8.64
um channel that holds the fail stream's queue, the port buffers and the APB side; their backs
stand 1.42 um from the back of lane 0's west buffer. To make that room the buffer pairs move
east only as far as they must: each pair keeps at least 4.32 um from the one west of it, so
lane 0's channel stands 16.6 um east of its lane's middle, lane 1's 8.8 um and lane 2's 1.1
um, while lanes 3 to 7 stay centred. Every pair's channel still lies over its own lane. The
lane's program read pins take the west 1.2 to 24.4 um of its north edge, so the read data run
west from the channel to them: from the middle of the channel to the middle of the pins, 15
um in lanes 3 to 7 as in 1.0.1, and 31.4 um in lane 0. The
gap between lane 3's and lane 4's pairs (12.2 um) stays at the middle of the die, under the
``clk_core`` port, for the tree's trunk.

The memories' abstracts block M1 to M4 only. The buses that ran in the old north band now run
over the row and in the tree strip:

- fill: the 256 fill ports land on M5 in the middle of the north edge; their buffers and
  registers and the staging sit in the north strip under them and in the channels and gaps
  below. The write data fan out east and west on M4 and M6 along the strip and on M6 over
  the buffers, and down each pair's channel on M3 and M5 to the buffers' M4 pins;
- fail records and configuration read data: each lane's buses leave its north edge into the
  tree strip and run west there on M2 and M4, and on M6 over the buffers, to the collection
  logic and the register file;
- the register file's configuration copies: to each lane's north edge, along the tree strip
  and over the row on M6, down the gaps on M5 and M7;
- APB and the fail stream: M4 ports on the west edge, beside the logs, with their port
  buffers and registers in the west channel and the north strip's west end.

The top's cells, 3,884 um2 routed, then stand in about 26,000 um2 of free rows: the
buffer row's 17,094 um2 between the memories, the tree strip's 4,609, the north strip's 2,223
and the port strip's 2,107. Routed, they fill 13.9% of the buffer row, 18.0% of the tree
strip, 20.2% of the north strip and 10.6% of the port strip (``runs/top_area_recovery.rst``).
The clock tree's shape is unchanged: a trunk from the north-edge port down the middle gap to
an H-tree in the tree strip, a tap at each lane and a column branch for each pair, with both
fail logs on lane 0's column.

Power uses M1 and M2 rails with M5 and M6 straps in both levels. The lane presents its
supply pins on M6. The top adds an M5 macro grid over each SRAM, M7 ties down to the lanes
and SRAM grids, and an M8 and M9 mesh. The IR budget of 3% a rail is split as 0.5% in the
lane and 2.5% in the top, because the SRAM row draws about 2.6 W/mm2.

The top is fed from flip-chip bumps at a 50 um pitch for each rail, the two rails staggered
by 25 um in both directions, and each bump feeds every strap of its rail under its 16 um pad.
The mesh has to carry the SRAM row's current sideways to those bumps. With 1.6 um straps
every 16 um for each rail the ground drop of the 1.0 outline reached 3.7% at the north-west
fail log, most of it in the mesh, so the M8 and M9 straps stand 5.6 um apart for each rail
(1.6 um wide, since M8 and M9 allow 2 um at most), which covers 29% of both layers with each
rail.

Power
-----

Power is signed off at the typical corner on each level's workload, the lane's ``workload``
test (vector mode in 8b/10b, every lane word compared) and the top's ``workload`` run. In
release 1.1 the lane drew 18.05 mW, of which 10.67 mW was sequential, 3.69 mW the clock tree
and 3.69 mW combinational. Most of the sequential figure is clock-pin power. A flop that
holds its value costs 1.27 to 1.29 uW in that report, and a flop whose data toggles costs up
to about 2.3 uW, so a bank that is written once in 16 cycles pays almost as much as one that
changes every cycle. The engine drew 309.46 mW, that is eight lanes, 155.78 mW of SRAMs
(their activity plus the fixed 6 mW and 3 mW that the limits add per macro) and 9.28 mW of
the top's own cells.

We recover this by clock gating every bank that is written under an enable and held on most
cycles. Each gate is an instance of ``clock_gate`` (an ``ICGx1``), whose enable is exactly
the condition under which the bank took a new value before, so the enable multiplexers go
away and the bank's flops take their D input on the gated clock. The gate's test enable is
``scan_en``, so scan shift clocks every flop, and in capture the gates follow their
functional enables.

Gate width
   An ``ICGx1`` costs about 0.4 uW closed and 1.0 to 1.35 uW open (the ``tx_fwd`` gate, which
   is open on almost every cycle, reads 1.35 uW with its output wire). Eight held flops cost
   about 10 uW, so a gate on eight flops saves about 90% of their clock-pin power even while
   it opens on one cycle in ten. A gate therefore never serves fewer than eight flops. One gate
   serves each register group that is written together (an entry, a slot, a register), since
   splitting a group adds gates without saving anything.

Place in the tree
   Every gate is a sink of its domain's tree at the lane's level (``clk_core``, or ``rx_clk``
   for the elastic buffer's write side). The tree builder drives it from a leaf buffer and
   builds a small tree under its output, and it balances these gated branches against the
   free ones. The gate must be placed beside its bank, because the gated net is then short
   and the subtree under it can be one or two buffers. The enable arrives from flops in the
   same domain, and the gate latches it while the clock is low.

The lane's banks, their enables and the share of the workload's cycles in which they are
open follow. The measured power is the bank's own flops in the release 1.1 report
(``power/instances.tsv`` of the lane's sign-off run), and the estimated saving is that figure
times the closed share, less the gates' own power.

============================= ===== ===== ============================================== ========= ====== =========
bank                          flops gates enable                                         open      1.1 mW saving mW
============================= ===== ===== ============================================== ========= ====== =========
elastic buffer entries        720   16    ``rx_word.valid`` and the entry's write select 1/16      0.915  0.84
expect queue entries          1,280 16    push and the entry's write pointer             1/16      1.630  1.51
deskew FIFO slots             328   8     push and the slot's write pointer              1/8       0.423  0.36
mask registers                320   8     write to the mask's two addresses, reset       0         0.411  0.41
seed registers                62    2     write to the seed's address, reset             0         0.080  0.08
CTRL, SKP_INTERVAL, EB_LEVELS 32    1     write to one of the three addresses, reset     0         0.041  0.04
cfg write port                38    1     ``cfg_wr_en``                                  0         0.049  0.05
fail FIFO slots               192   3     a failing word into the slot                   rare      0.244  0.24
counter middle and high parts 126   3     a carry into them, preset, clear, reset        1/3, 0, 0 0.162  0.14
counter snapshot              144   1     ``cnt_snap``, a late carry, reset              0         0.182  0.18
lost-record count             32    1     a dropped record, clear, reset                 0         0.041  0.04
PRBS31 checker history        31    1     a PRBS word                                    0         0.040  0.04
PRBS31 fill generators        62    2     reseed, a vector that takes fill, reset        0         0.079  0.08
total                         3,367 63                                                             4.296  4.01
============================= ===== ===== ============================================== ========= ====== =========

The open shares are those of the workload: a vector-mode run writes one expect word and one
elastic buffer entry in nearly every cycle, spread over 16 entries, while the configuration
is written only before the run. The counters' low part takes up to 40 bits a word and
carries into the middle part about every third word on the bit counter, and almost never on
the two error counters. In PRBS mode the expect queue stays closed and the checker history
opens instead. The clock tree also saves, since the leaf buffers behind a closed gate stop
too. About half of the 7,037 registers sit behind gates, so we expect roughly a third of the
tree's 3.69 mW back, and the lane at about 13 mW against its goal of 15.0 mW.

These registers stay on the free clock:

- the PHY port registers (``tx_data``, the receive port register and its neighbours in
  ``rx_align``) and the ``tx_fwd`` gate, which are timed against the PHY at the port.
- pipeline registers that take a new value every cycle, such as the 128b/130b block
  decoder's stage registers, the sequencer's decode and expand stages and the comparator's
  difference and popcount stages. They have no enable, and most of them toggle.
- the sequencer's loop registers, which are written from the effective loop state in every
  cycle.
- the fail record's output register, whose enable (the head is free) is true on almost every
  cycle.
- ``cfg_rdata``, which is cleared after each read and so changes with ``cfg_rd_en``, and
  groups of fewer than eight flops such as the sticky status bits.

At the top the same rule gates 2,288 of the top's own flops behind 42 gates. Registers that
were loaded in every cycle but read only after a request (the lanes' copies of the write
address and data, the lanes' status) take an enable from that request, so they too hold
between accesses. The 1.1 figure is again the banks' own flops in the top's report.

=================================== ===== ===== =================================================== ======
bank                                flops gates enable                                              1.1 mW
=================================== ===== ===== =================================================== ======
program staging (eight banks)       1,088 8     the bank's fill write                               1.381
fill write data and address         136   2     a fill beat or its second word                      0.179
fail log queue                      256   4     read data into the entry                            0.329
fail log kept and lost counts       64    2     a log write, a lost record, reset                   0.082
fail log drain state                26    3     a swap, a read issue, a grant, reset                0.033
register file request               43    1     a request taken while idle                          0.054
lane copies of cfg_addr, cfg_wdata  304   8     the cycle after a request is taken                  0.383
read data                           32    1     an access or a lane read                            0.041
lane read data (one gate a lane)    256   8     the lane read pipeline stage                        0.330
lane status                         32    1     a request taken, reset                              0.039
bond start and IRQ enable           26    2     a write to their address, reset                     0.033
bond counter and status             25    2     a start, counting, a release, reset                 0.031
total                               2,288 42                                                        2.916
=================================== ===== ===== =================================================== ======

The top's port registers stay on the free clock. So do the fail stream's port register, whose
enable comes straight from ``fail_ready``, and the fail log's record register and write port,
which face the lanes' and the SRAMs' pins and must arrive within the port skew that sign-off
allows (5% of the period from the mean of the port registers). Registers that are read in
every cycle (the interrupt sources, the per-lane command pulses, the fill unit's hold flags)
stay free as well. The SRAMs are not gated. Their model charges the clock pin on every cycle (1.345 pJ an edge in the
``fakeram`` Liberty), and the limits add a fixed figure per macro, so the engine's goal of
285.0 mW is set without counting on them, and the run record gives their clock share apart.

In the layout every bank gate takes the ``ICGx2`` cell. An ``ICGx1`` can't drive the tree
under its 40 to 80 flops, and the tree builder then added a buffer level under each gate and
delayed the free branches to match, which put the lane's receive tree at 222 ps instead of
180 ps. The forwarded clock's gate stays ``ICGx1`` as in 1.1.

The forwarded clock's gate is no bank gate, and its place in the tree sets the PHY's capture
window. Left to the tree builder, it hangs on the TX port registers' own leaf, so ``tx_fwd``
leaves 54 ps (SS) after their launch through the gate and its port buffer, and hold repair
then pads every ``tx_data`` bit, which in release 1.2 cut the top's output setup to +10.6 ps.
Once the trees are built, the layout therefore drives the gate from the latest tree net from
which ``tx_fwd`` still leaves no earlier than the TX port registers' mean arrival, and the 40
TX port registers take the ``SDFHx3`` cell with the port buffer cell on each ``tx_data`` pin,
so that the launch is quick and needs no padding.

Spare cells and metal-only ECOs
-------------------------------

Once a level has signed off, a late fix must not cost new base layers. Both levels therefore
carry spare cells that are placed, powered and tied off in the base layers from the start, and
a fix is made by rewiring them on the metal and via layers alone. A spare that is not used
costs only its area and leakage (and, for a flop, its clock pin).

The spares are sized for the changes that we expect late in a block like this one:

================================ ====================================================================
change                           spares it takes
================================ ====================================================================
register bit or field added      a flop, an ``AO22`` as the write multiplexer, and a term in the read
                                 multiplexer (``AO22`` or ``AOI22``)
reset value changed              the flop's reset term inverted or re-gated (an inverter, ``NAND2`` or
                                 ``NOR2``), since the design's registers reset synchronously in logic
decode or enable term            ``NAND2``, ``NOR2``, ``AOI21`` or ``OAI21`` in the enable's cone
multiplexer select               an ``AO22`` with an inverter for the other leg
saturating counter               a ``NAND2``/``NOR2`` on the count enable with an ``XOR2`` on a bit
inverted polarity                an inverter, or an ``XOR2`` where the polarity follows a control bit
fanout or hold of a changed net  ``BUFx2`` or ``BUFx4``
================================ ====================================================================

The kit's library has no two-input multiplexer cell, so the multiplexer is an ``AO22`` with an
inverter on the select, the form in which synthesis builds the design's own multiplexers.

Mix and count
~~~~~~~~~~~~~

Spares come in islands of 17 cells and one tie cell, all in the regular threshold voltage,
which is the design's main one. No spare is SLVT, so the SLVT share is unchanged.

======================== ===== ==================================================================
cell                     count note
======================== ===== ==================================================================
``SDFHx1_ASAP7_75t_R``   1     the design's register cell (scan, reset in logic)
``NAND2x1``, ``NOR2x1``  2 + 2 decode and enable terms
``AOI21x1``, ``OAI21x1`` 1 + 1
``AOI22x1``, ``OAI22x1`` 1 + 1
``AO22x1``               2     multiplexers
``XOR2x2``               1     polarity and counter bits (smaller than the kit's ``XOR2x1``)
``INVx1``, ``INVx3``     2 + 1
``BUFx2``, ``BUFx4``     1 + 1 drive and hold
``TIELOx1``              1     ties every spare input of the island
======================== ===== ==================================================================

A few islands also hold a ``DFFASRHQNx1``, the design's register with an asynchronous reset
(the reset synchronizers), tied inactive through a ``TIEHIx1``, and the top's islands at the
register file, the fill stream and the APB side hold a second ``SDFHx1``.

The lane had 27,783 routed cells when the spares were planned (release 1.2), and 1% of that
is about 280. It gets 16 islands, 272 spare cells with 16 ``SDFHx1``, plus two ``DFFASRHQNx1``
(one on each clock), so 274 spares and 18 flops. Since the block-lock search of release 1.4 the
lane has 26,026 synthesized and 30,495 routed cells, so the spares are 1.05% of its logic and
0.9% of all its cells. The top has 35,625 placed cells, but 26,800 of them are buffers of hold
repair, port buffering and the clock tree, which a functional change never adds to, and its
logic is about 8,800 cells. It gets 12 islands with 16 ``SDFHx1`` and two ``DFFASRHQNx1``,
210 spares in all, which is 2.4% of its logic and 0.6% of all its cells.

Where they stand
~~~~~~~~~~~~~~~~

A spare is useful only if a path through it still meets setup. A change puts one spare gate
in a path and detours the path to the island and back. At SS an x1 spare takes about 25 ps
and its wire about 0.6 ps/um, so a register at a Manhattan distance d from the nearest island
loses about 25 + 1.2 d ps. In the routed release 1.2 lane, 95% of the register data pins had
at least 130 ps of setup slack at SS (median 764 ps), and in the top 95% had at least 169 ps
(median 426 ps). So d may reach about 85 um in the lane and 120 um in the top before such a
change eats the slack of those paths. We keep it far shorter in the lane, where the islands are
cheap to spread, and the top's islands can stand only in its own regions. The placement stage
reports the distance: in the lane 99% of the registers lie within 21.3 um of an island and
the farthest 23.1 um away (at most 53 ps), in the top 99% within 72.3 um and the farthest
104.4 um away (at most 150 ps).

The lane's islands stand in two columns and eight rows over the core, at a pitch of 26.5 by
20.4 um, so that no register is more than 23.5 um from an island. The two southern rows lie in
the receive side of the PHY region, and their flops hang on ``rx_clk``. Every other spare
flop hangs on ``clk_core``.

The top's islands stand only where its own logic is:

================================== ===== ==========================================================
place                              count next to
================================== ===== ==========================================================
each buffer pair's channel, at the 8     the read multiplexers and the bank logic of that lane
buffer row's middle height
buffer row's south edge, in the    2     the register file (whose cells lie in the tree strip below)
gaps west and east of the trunk
north strip, middle                1     the fill staging
west channel                       1     the fail stream and the APB side (its second flop on
                                         ``pclk``)
================================== ===== ==========================================================

None stand in the channels between lanes, in the port strip or in the tree strip, which carry
the lanes' buses and the clock trunk. The flow reports the farthest register from its nearest
island at each level.

Tie-off, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through its island's ``TIELOx1``, and the asynchronous flops'
set and reset inputs high through a ``TIEHIx1``. No input floats or goes straight to a rail,
so an ECO only moves an input from the tie net to its new net. Outputs stay open. Every
spare is placed ``FIXED``, and every spare but the flops is marked dont-touch, so that repair
and resizing leave it. The flops can't be dont-touch, because the tree builder stops on one,
so the final stage checks that every spare still has its master and place. All spares and
their tie cells are named ``spare_<island>_<cell>_<n>`` and their tie nets
``spare_<island>_low`` and ``spare_<island>_high``, so a script finds them by name.

The spare flops hang on the clock tree as balanced sinks, at their island's clock. An ECO
then needs no clock wire, which would be the hardest net to add on metal alone, and leaves the
tree's balance as signed off. This costs about 1.3 uW of clock-pin power a flop, some 23 uW a
lane. They stand on no scan chain, because the chains' lengths and order are part of the test
program. A flop that an ECO puts to use can be spliced into its domain's chain on metal,
since its scan input and enable are tied like any other input.

Base layers
~~~~~~~~~~~

The kit's layer map names the layers. A metal-only ECO leaves every layer below M1 as it is:

============================================= =================================================
layers (GDS number)                           role
============================================= =================================================
well (1), fin (2), Active (11), Gate (7),     devices
Dummy (8), GCut (10), P_SUB (3, labels)
Nselect (12), Pselect (13), SLVT (97), LVT    implants and threshold voltages
(98), SRAMVT (110), SDT (88)
LIG (16), LISD (17), V0 (18)                  local interconnect and its contacts
BOUNDARY (100), SRAMDRC (99), TEXT (101), the cell outlines and markers
die outline (235, written by the flow)
============================================= =================================================

M2 to M9 with V1 to V9 are the layers that an ECO may change. M1 is a metal layer, but the
cells draw their pins and internal wires on it and the power rails run on it, and our router
starts at M2, so the router's M1 is only the landing pads of its V1 vias, which lie inside the
cells' pins and the rails. A spare is therefore rewired with no change to M1 either, and the
base-layer check holds M1 with the base layers, so that it also sees a change inside a cell.
An ECO that needs an M1 jumper would fail it.

The check (``scripts/base_layers.py``) compares every base layer of two GDS files, flattened,
by XOR of the merged shapes, and every instance's master, place, orientation and placement
status in their DEF files. It fails on any difference, on a base layer that only one file has,
and on a layer that the table above doesn't class.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers, the convention of the
sign-off command. The top's output flops are balanced to the lanes' internal latency, so
they are clocked about 0.55 ns after the port edge, and counted from the edge itself the
fail stream could not meet its budget.

================== ===========================================================================================
path               budget
================== ===========================================================================================
RX pin to port     0.9408 - 0.612 - 0.028 - setup (about 0.03) = 0.27 ns, plus the port register's ``rx_clk``
register           latency derated early by 5%. Hold needs 0.200 ns plus the path to exceed that latency derated
                   late, plus 8 ps and the hold time
TX port register   0.941 - 0.612 - 0.028 = 0.30 ns less clock-to-output, plus ``tx_fwd`` latency (early) minus
to pin             the register's (late)
lane north ports   0.490 ns each way, the top's 0.425 ns north-edge budget plus about 65 ps of port buffer and
                   channel wire
program read       SRAM clock to output 0.218 ns plus 10%, into the lane's input register in one cycle
Gray pointer bus   0.470 ns datapath and 0.120 ns spread of bit arrivals, at both corners
``clk_core``       0.595 ns insertion from the top port (about 0.30 in the top, 0.25 in the lane), 100 ps skew
                   across all lanes
``rx_clk``         0.350 ns insertion, port registers near the mean, 80 ps skew within a lane
================== ===========================================================================================
