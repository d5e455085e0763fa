Interface of Owyhee-PRACH
=========================

This note gives what is seen at the ports and registers of ``prach_top`` and of
its partition ``prach_part``: port lists, bus timing, register map, the
broadcast protocol, the result stream, and what each reset does. Numbers that
the testbench needs are given here once. The arithmetic behind the results is
in the specification (``doc/spec.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``clk``
     - 904.2 ps (1.10594 GHz), 5.0 ns in scan shift
     - everything except the AHB side
   * - ``hclk``
     - 2.5 ns (400 MHz), 5.0 ns in scan shift
     - ``ahb_regs`` and the AHB side of ``cfg_cdc``

The two clocks are asynchronous. ``rst_n`` and ``hresetn`` are active low and
are asserted and released asynchronously at the top. In ``rst_sync`` each pin
enters each clock domain through a two-stage synchronizer with an asynchronous
clear, followed by one register without clear. The synchronized reset of a
domain therefore changes only at an edge of that domain's clock: it is
asserted at the first edge after the pin falls and released at the third edge
after the pin rises. Every other register resets synchronously to the
synchronized reset of its domain, on an ordinary timed path. The synchronized
core reset is registered twice in the top (a root copy, then one copy per
spine region, centre unit and pair) and twice more in each partition (at the
port, then one copy per unit). The top's units leave reset 2 cycles and the
partitions' units 4 cycles after the synchronized reset; the result stream's
north slice takes the synchronized reset directly, so ``res_valid`` falls at
the second ``clk`` edge of a core reset.

Minimum reset lengths, measured on the pin:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 64 ``clk`` cycles
     - three synchronizer stages, then the longest core pipeline (broadcast
       spine, result slices and the lane pipeline) clears in under 40 cycles
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - three synchronizer stages, then the handshake flops on both sides; the
       ``clk`` side samples the AHB reset through a synchronizer of its own
       in at most 4 ``clk`` cycles

A partition's ``rst_n`` is the top's synchronized core reset, delayed by the
top's reset registers, so it is held for as many cycles as the pin, and at
least 64 ``clk`` cycles when the partition is tested alone.

A core reset alone clears the core side of the top, all eight partitions and
the handshake flops of ``cfg_cdc`` on both sides, so a transfer cut by the
reset is never replayed afterwards. The table macros keep their contents. Settings in the core return to their reset
values, and the sequencer starts no occasion until the next commit (see
Settings). The AHB register file keeps its contents, so software repeats the
configuration writes and the commit after a core reset; ``STATUS.CORE_RESET``
tells it when.

An AHB reset alone clears the register file (it reads 0 afterwards), the
interrupt enable, ``STATUS.CORE_RESET`` and the
request, acknowledge and state flops of both sides of every handshake in
``cfg_cdc``. The core keeps its applied settings, its occasion in flight and
its tables. A transfer that was in flight when the AHB reset began is either
completed by the core with the data that was held when it was requested, or
not done at all. The held data registers of ``cfg_cdc`` are never reset and
are loaded only through a data multiplexer that is blocked while either side
is in reset, so a reset never changes a word that the other side may still be
capturing.

No port accepts a transfer while the logic behind it is in reset. On the AHB
side ``hreadyout`` is high and ``hresp`` low from the fifth ``hclk`` edge of
an AHB reset on, also at power-up, since the bus registers, which have no
reset, are loaded from the idle bus by then. AMBA asks a slave to hold
``hreadyout`` high in reset; here it may be low only after the first four
edges, of the 16 or more of an AHB reset. A transfer whose address phase comes
while the register file is still in reset (the first 3 ``hclk`` cycles after
``hresetn`` rises) is recorded, and its data phase is held with ``hreadyout``
low until the register file is out of reset. It then completes with OKAY: a
write takes effect and a read returns the value after the reset. In the first
cycle after the rise this takes 3 wait states. An access that needs the core
side is held in the same way while the core side is in reset. ``res_valid`` is
low during a core reset, and sample words are ignored during a core reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - north
     - core clock and reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - 
     - north
     - AHB clock and reset
   * - ``smpK_valid``, ``smpK_data``
     - in
     - 1, 36
     - ``clk``
     - south
     - sample stream of partition K (K = 0 to 7)
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - 1, 1, 64
     - ``clk``
     - north
     - result stream
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - north
     - framer ready
   * - ``hsel``, ``haddr``, ``hwrite``, ``htrans``, ``hsize``, ``hready``, ``hwdata``
     - in
     - 1, 16, 1, 2, 3, 1, 32
     - ``hclk``
     - north
     - AHB-Lite slave
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - out
     - 1, 1, 32, 1
     - ``hclk``
     - north
     - AHB-Lite slave and interrupt
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - south
     - scan
   * - ``scan_in``
     - in
     - 16
     - 
     - south for chains 0 to 7, north for 8 to 15
     - scan
   * - ``scan_out``
     - out
     - 16
     - 
     - south for chains 0 to 7, north for 8 to 15
     - scan

Sample stream
~~~~~~~~~~~~~

Each stream carries the four antennas of one partition, one word a cycle while
``smpK_valid`` is high, at 245.76 Mwords/s on average (two words every nine
``clk`` cycles). Words of a stream are at least four ``clk`` cycles apart, as
the nominal pattern of four and five cycles gives. Word fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - I, two's complement
   * - 31:16
     - Q, two's complement
   * - 33:32
     - antenna tag
   * - 34
     - symbol start
   * - 35
     - parity, so that the XOR of all 36 bits is 0

Antennas arrive in the order 0, 1, 2, 3, 0, and so on. The four words of one
sampling instant form a group. A symbol starts at a group in which at least
one word with good parity has its symbol-start bit set, and it starts for all
four antennas at that group.

A word with bad parity is counted for the antenna that the order predicts, its
I and Q are taken as zero, its symbol-start bit is ignored, and the parity flag
is set. A word with good parity whose tag is not the predicted one sets the
sequence flag, and the order continues from that word's tag.

The eight streams carry the same symbol timing. The sequencer takes symbol
starts only from stream 0, from good words of antenna 0, and after it has seen
two symbol starts it predicts each next one from the symbol lengths (2,192
samples, and 2,224 for symbol 0 of each slot). A symbol start on stream 0 that
disagrees with the prediction is ignored and sets ``STATUS.SYNC_SLIP``; two in
a row at the same new position move the sequencer to it.

Result stream
~~~~~~~~~~~~~

``res_valid``, ``res_last`` and ``res_data`` form a valid/ready stream towards
the framer: a word moves in a cycle where ``res_valid`` and ``res_ready`` are
both high, and ``res_valid``, ``res_last`` and ``res_data`` stay unchanged
while ``res_valid`` is high and ``res_ready`` low. Blocks from the eight
partitions are sent whole, one after another, in round-robin order of the
partitions that have a block waiting.

While ``res_valid`` is low, ``res_last`` and ``res_data`` keep the last word
that moved, so they change only in a cycle in which ``res_valid`` is high. A
core reset clears both to 0 in the cycle in which ``res_valid`` falls, and
they stay 0 until the first word after the reset. This holds in functional
mode only. With ``test_mode`` high (and ``scan_en`` low) every clock gate is
open, so each result register that holds no word waiting for ``res_ready``
loads in every cycle, and the word may change while ``res_valid`` is low. In
that mode the last word of a block leaves the port once it has moved, so if
``res_valid`` is low in the next cycle, ``res_last`` is 0 in that cycle.
Transforms that run while ``test_mode`` is high give undefined results,
since their gated registers load in every cycle too.

A block is one header word followed by ceil(N/2) data words; ``res_last``
marks its last word. Header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - 0xA
   * - 58:56
     - partition
   * - 55:54
     - antenna
   * - 53:46
     - occasion count, modulo 256: the ``OCC_START`` commands with a known
       format code that the partition has received since reset before the
       one that armed the window holding the repetition's first sample
   * - 45:42
     - repetition within the occasion
   * - 41:36
     - block exponent E
   * - 35:24
     - N (839 or 139)
   * - 23:16
     - status flags of the partition when the block left the partition's job
       queue
   * - 15:0, 59
     - 0

Data word j holds bin 2j in bits 31:0 and bin 2j+1 in bits 63:32, each as
I in the low 16 bits and Q in the high 16 bits. The bin after bin N-1 in the
last word is 0. A bin's value times 2^(E + E_H)/M approximates X[k], the DFT
defined in the specification, where E_H, from the specification's filter
tables, is 6 for M = 2048 and 5 for M = 512.

AHB-Lite
~~~~~~~~

Only 32-bit accesses (``hsize`` = 2) to word addresses are supported; any
other size or an address outside the map gives a two-cycle ERROR response.
Writes complete with zero wait states in the register file. A write that goes
to the core (settings, tables, status clear, commit) is posted: it is accepted
at once unless the previous core write has not been taken yet, in which case
``hreadyout`` stays low until it has. The core takes no configuration write
(any core write but a table entry) while the sequencer places an occasion,
from the antenna-0 sample before its decision until the occasion's
``OCC_START`` has reached every partition: 24 ``clk`` cycles at the nominal
sample rate and at most 69. A write that arrives then waits in ``cfg_cdc``
with ``STATUS[3]`` set, so the next core write or partition status read waits
too. ``STATUS[0]`` reads 1 from the data phase of a commit until the occasion
that applies it, also while the commit waits. A read of a core register
(partition status) holds ``hreadyout`` low until the core has answered, which
takes at most 12 ``hclk`` cycles. Core writes reach the core in the order they were
accepted. Reads of write-only registers return 0 and writes of read-only registers are
ignored, both with an OKAY response. A read of a core register (partition
status) first waits for every posted core write to be taken, so a read never
overtakes a clear, and then holds ``hreadyout`` low until the core has
answered.

Outside the data phase of a read, ``hrdata`` shows the current value of the
register that the last accepted transfer addressed, whether it was a read or a
write. A transfer that gets ERROR does not change the register shown, and
after an AHB reset it is ``ID``. The value follows the register: in the data
phase of a write it is the value before the write, and from the next cycle the
value written, as a read would return it (0 for ``COMMIT`` and ``TBL_Q``). For
``PART_STS`` it is the answer of the last partition status read, and for
``STATUS`` it follows the status bits. Outside a data phase ``hreadyout`` is
high and ``hresp`` low; in an AHB reset, from its fifth ``hclk`` edge on (see
Clocks and resets).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [3:0] LANES, [15:8] 0x01 version, [31:16] 0x5052
   * - 0x004
     - ``CTRL``
     - RW
     - [0] sequencer enable (to core), clearing it flushes the partitions,
       and writing 1 while it is 1 changes nothing in the core (the sequencer
       keeps its lock); [1] interrupt enable
   * - 0x008
     - ``COMMIT``
     - WO
     - any write makes the pending settings current at the next occasion start
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - [0] commit pending, 1 from the cycle after a ``COMMIT`` write until
       the occasion start that applies it (seen within 3 ``hclk`` cycles),
       cleared by a core reset; [1] CORE_RESET, set while the AHB side is out
       of reset and sees the core reset asserted, write 1 to clear (after
       power-up it reads 1 when ``rst_n`` was released after ``hresetn``, and
       either value when the two were released within an ``hclk`` cycle of
       each other); [2] SYNC_SLIP (W1C); [3] core write busy
   * - 0x010
     - ``FORMAT``
     - RW
     - [3:0] format code (to core)
   * - 0x014
     - ``CP_LEN``
     - RW
     - [15:0] prefix length in samples (to core)
   * - 0x018
     - ``OCC``
     - RW
     - [3:0] first symbol, [7:4] occasions in the slot (short formats),
       [11:8] slot period minus 1, [15:12] slot offset (to core)
   * - 0x020
     - ``TBL_SEL``
     - RW
     - [1:0] table (0 chirp 839, 1 chirp 139, 2 filter 2048, 3 filter 512),
       [27:16] entry index; writing it sets the index
   * - 0x024
     - ``TBL_I``
     - RW
     - [18:0] I of the next table entry
   * - 0x028
     - ``TBL_Q``
     - WO
     - [18:0] Q; the write sends entry (index, I, Q) to the core and
       increments the index
   * - 0x100 to 0x17C
     - ``NCO_INC[p][a]``
     - RW
     - [23:0] phase increment of partition p, antenna a, at 0x100 + 16p + 4a
       (to core)
   * - 0x200 to 0x21C
     - ``PART_STS[p]``
     - RO, W1C
     - [7:0] status flags of partition p, read from the core; a write clears
       the flags whose bits are 1 at once

Registers marked "to core" are held in the register file, read back from
there, and sent to the core as a configuration write on every write. In the
core each partition keeps a pending copy, which a commit makes current.

Interrupt
~~~~~~~~~

``irq`` is high while ``CTRL[1]`` is set and any partition has a status flag
set. It follows the flags through a synchronizer, so it rises at most 4
``hclk`` cycles after a flag is set and falls at most 4 cycles after the last
clear has reached the core.

Settings and where requests meet
--------------------------------

- Settings written through the bus go to a pending copy in each partition and
  in the sequencer. A commit marks them for use. At the next occasion start
  (``BC_OCC_START`` with its apply bit set) the pending copy becomes current,
  and the occasion takes its own copy of the current settings, which stays
  with it through capture, transform and result. An occasion never sees a
  mixture of old and new settings. After a core reset the sequencer starts no
  occasion until a commit has been made.
- A status clear acts on the cycle that it reaches the partition. A flag that
  is set in the same cycle as a clear of the same bit stays set.
- A table write and a broadcast read meet on one macro. The broadcast read
  wins, and the write waits for the first cycle with no broadcast read. Which
  transform sees the new entry is not defined, so tables are written while
  ``CTRL[0]`` is clear.
- Bank slots: the engine has the first claim on every bank in every cycle. A
  capture write goes in the next cycle in which its bank is free, and a result
  read in the next cycle in which its bank is free and no capture write waits
  for it. No request is lost, and each antenna's capture words and result
  words are each written and read in order.
- Two result blocks ready in two partitions in the same cycle are sent in the
  round-robin order, starting after the partition that sent last.

Partition ports
---------------

Every functional port, ``rst_n`` included, is registered inside the
partition, and every port is on its east edge. ``scan_en``, ``test_mode`` and ``scan_in`` are not
registered, and ``scan_out`` is 0 in the RTL until the chains are stitched.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is synchronized to ``clk`` at the top
   * - ``part_id``
     - in
     - 3
     - tied at the top
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 36
     - sample stream
   * - ``bc_valid``, ``bc_cmd``, ``bc_word0``, ``bc_word1``
     - in
     - 1, 8, 39, 39
     - broadcast
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - configuration writes
   * - ``sts_flags``
     - out
     - 8
     - sticky status flags
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - 1, 1, 64
     - result words, one per credit
   * - ``res_credit``
     - in
     - 1
     - one credit returned per word freed at the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - eight scan chains

Broadcast
~~~~~~~~~

``bc_cmd`` is a command in any cycle; ``bc_valid`` marks ``bc_word0`` (even
table entry) and ``bc_word1`` (odd table entry) as a table pair. Command field:
[7:5] opcode, [4:0] argument.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - argument
   * - 0
     - NOP
     - 
   * - 1
     - ``OCC_START``
     - [0] apply the pending settings, [1] long prefix (32 samples more, for a
       short-format occasion that starts at symbol 0 of a slot)
   * - 2
     - ``DFT_START``
     - [1:0] antenna, [2] size (1: N = 839, M = 2048; 0: N = 139, M = 512)
   * - 3
     - ``FLUSH``
     - 

``OCC_START`` is issued once a symbol before the occasion. Every
``OCC_START`` arms an occasion, and only the apply bit changes the current
settings; a configuration write in the same cycle as an applying
``OCC_START`` goes to the pending copy only. Each partition takes the
occasion's settings copy and starts the occasion's window at the next symbol
start of its own stream. A second ``OCC_START`` while one is still waiting for
its symbol start replaces it, and an occasion with a reserved format code is
not started. Every ``OCC_START`` with a known format code takes the next
occasion count, also one that is later replaced or flushed, and enters the
list of arms whose commands are due (Refused transforms, below). One with a
reserved code takes no count.

``FLUSH`` is sent once when ``CTRL[0]`` is cleared. Each partition then:

- ends its open occasion windows and cancels one still waiting for its symbol
  start, so the repetition being captured on each antenna is dropped and no
  later one starts;
- discards every repetition in its capture queues and returns their pages;
- empties the list of arms, so that every antenna's cursor waits for the
  next arm, and forgets every antenna's last command (below);
- lets a running transform finish, and sends its block and every finished
  block.

A flush sets no status flag. It returns the pages of at most 20 repetitions
(16 queued and 4 in capture) at up to 28 cycles each, about 560 cycles, far
less than the time to the next window, which opens no sooner than a symbol
after ``CTRL[0]`` is set again.

``DFT_START`` starts the transform of the oldest captured repetition of the
named antenna, with the size given by the command, if that is the repetition
for which the command was issued (below). The schedule after an
accepted ``DFT_START`` is fixed: with the cycle in which ``DFT_START`` is in
the partition's input register as cycle 0, table pair k of each table phase
is in the input register in cycle S + 4 + k·C, where C is 2/LANES and S is
the phase's start cycle from the specification's schedule table. The top
issues the next ``DFT_START`` no earlier than the cycle after the previous
transform's length.

A repetition is dropped when its first sample finds its antenna's queue of
four captured repetitions full, when it needs a page of ring space and none
is free, or when the first sample of the next occasion's window reaches
capture before its last (a symbol start marked late, see the
specification). The first kind leaves no descriptor. The other two leave a
dropped descriptor, which the command issued for the repetition takes. The
transform then runs in step but writes nothing back to the ring and sends no
block.

A ``DFT_START`` is refused, and sets the overrun flag, in these cases:

- When the named antenna's oldest captured repetition is not the one for
  which the command was issued, or there is none, or the command has no
  identity (below), it takes nothing and the partition makes no bank access
  for it.
- While the partition's transform is running, or within 58 cycles after a
  ``DFT_START`` that discarded a repetition, while that repetition's pages
  are still being returned, it takes no repetition, and the running
  transform continues. The top never issues two commands so close together.
- When it finds the partition's queue of four finished blocks full, or when
  its size bit differs from the size of the repetition for which it was
  issued, it still takes that repetition and discards it: no
  transform runs, no block is sent, and the repetition's ring pages are
  freed. The result queue holds the blocks waiting behind the one being
  sent, and a block is counted from the cycle after its transform's length,
  so a ``DFT_START`` in that cycle already sees it.

The path from the top's table address register to every partition's input
register is exactly 5 cycles, and the command travels alongside.

Results and credits
~~~~~~~~~~~~~~~~~~~

After reset the partition holds 4 credits. It sends a word (``res_valid``
high for one cycle) only while it holds a credit, and spends one for each word.
The top returns one credit (``res_credit`` high for one cycle) for each word
that leaves its four-word buffer. A repetition that was dropped or discarded
sends no block.

Refused transforms
~~~~~~~~~~~~~~~~~~

Each antenna's commands and its queue of captured repetitions must stay in
step, so that every command takes the repetition that the sequencer issued it
for. The sequencer issues exactly R ``DFT_START`` commands per antenna for
every ``OCC_START`` that it sends, in order, with R the number of
repetitions of the occasion's format, unless ``CTRL[0]`` is cleared or a job
is lost (``STATUS.SYNC_SLIP``). Each partition therefore keeps the arms whose
commands are still due, each with its occasion count and its R, and one
cursor per antenna.

- Cursor. The cursor (c, r) names the occasion count and repetition for which
  the antenna's next ``DFT_START`` was issued. Each ``DFT_START`` of the
  antenna has the identity (c, r), then r moves on, and after R commands the
  cursor moves to the next arm with r = 0. An arm leaves the list when all
  four cursors are past it. A ``DFT_START`` whose cursor has no arm ahead of
  it has no identity. ``FLUSH`` and the core reset empty the list.
- Match. A ``DFT_START`` with the identity (c, r) takes the antenna's oldest
  captured repetition only if that is occasion c, repetition r. The
  repetition is then transformed, run in step as dropped or discarded, or
  the command is refused, as listed above.
- Stale repetitions. Every ``DFT_START`` with an identity becomes its
  antenna's last command. A repetition (c', r') of that antenna is stale
  when it is not newer than the last command (c, r): c' is older when
  c - c' modulo 256 is 1 to 127, and with c' = c it is stale when r' ≤ r.
  Its command has passed, so a stale repetition that arrives (its last word
  is written, or it is dropped for want of a page or cut by a newer window)
  is discarded as it arrives: its pages go back, it leaves no descriptor and
  it sends no block. A stale repetition at the head of a queue is popped
  while the page return is idle, as the flush pops its entries, and its
  pages are walked back. ``FLUSH`` and the core reset forget every last
  command.

The partition compares each antenna's head and open repetition with its
cursor once every four cycles. A command that comes within six cycles after
its repetition reaches the queue is therefore refused, and the repetition is
popped as stale behind it. The sequencer issues a command T + 32 samples
after the end of its repetition, well after the repetition reaches the
queue, so only a late window meets this.

These rules give the following when commands and capture slip:

- A window that opens a symbol late, because a symbol start is missed by one
  partition or moved: each of its repetitions arrives after its command,
  which is refused, and is discarded as stale. The next occasion is in
  step.
- Two symbol starts missed in a row, so that the second ``OCC_START``
  replaces the first before its window opens: the commands of the replaced
  occasion find nothing and are refused, and the replacing occasion, one
  count later, is sent whole.
- A repetition that finds its queue full is dropped and leaves no
  descriptor. Its command finds another repetition at the head, or none, and
  is refused, and the later commands take their own repetitions.
- A lost job of the sequencer leaves its antenna's cursor one command behind
  the sequencer until the next ``FLUSH``. Each later command of that antenna
  has the identity of the repetition before the one it was issued for and
  takes it, so each block of the antenna comes with its next command, under
  its own header, and the queue holds one more repetition. With legal
  settings the sequencer's queue holds at most 8 of its 16 jobs, so no job is
  lost.
- Clearing ``CTRL[0]`` leaves captured repetitions without commands, and the
  ``FLUSH`` that it sends discards them.

The list holds four arms. With legal settings at most three are due at once,
which a long-format occasion followed at once by back-to-back short ones
reaches, because an arm enters a symbol before its window opens and leaves
with its last command. Late or missed symbol starts do not change the list,
since it follows the commands alone. An arm that finds four arms due takes
the place of the oldest, and a cursor still on the oldest moves to the next
arm, so that the rest of the oldest arm's commands take the identities of
the next one.

The result queue fills only when the framer has held ``res_ready`` low for
about four transforms. Then:

- Blocks sent: every block belongs to a repetition whose transform ran, and
  its header carries that repetition's own occasion count, antenna and
  repetition number, which travel with it from its capture. A dropped or
  discarded repetition leaves a gap in the repetition numbers of its antenna
  and occasion. No block is sent under another occasion or repetition.
- Status: each refused command sets the overrun flag and each dropped
  repetition the drop flag, in ``PART_STS`` and towards ``irq``. The header of
  every block that leaves the job queue afterwards shows them until software
  clears them.
- Recovery: once the framer takes words again the job queue drains, and the
  next ``DFT_START`` of each antenna is accepted and takes the repetition it
  was issued for. With the framer held, a partition keeps five blocks, the one
  being sent and four waiting, and discards the repetitions of later
  commands.

For example, with A2 at symbol 2 and the framer held from the start, the
fifth block (repetition 1, antenna 0) fills the queue. The commands of
repetition 1 on antennas 1 to 3 discard their repetitions and set the
overrun flag. Every partition's queue must drain before repetition 2's first
command reaches it, and the eight partitions' blocks in progress take
8 · (89 + 2), about 730 cycles, at the output. If the framer resumes at least
730 cycles before that command, repetition 2's commands take repetition 2,
and each partition sends 13 blocks: repetition 0 on all four antennas,
repetition 1 on antenna 0, and repetitions 2 and 3 on all four, every one
after the first with the overrun flag in its header.

Status flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - parity
     - a sample word had bad parity
   * - 1
     - sequence
     - a good sample word had an unexpected antenna tag
   * - 2
     - drop
     - a repetition was dropped: its first sample found its antenna's queue
       of four captured repetitions full, it needed a page of ring space
       and none was free, or the first sample of the next window reached
       capture before its end
   * - 3
     - overrun
     - a ``DFT_START`` was refused: its antenna's oldest captured repetition
       was not the one it was issued for or there was none, a transform was
       running or a discarded repetition's pages were still being returned,
       four finished blocks were waiting or its size differed from the
       repetition's (its repetition is then discarded)
   * - 7:4
     - 0
     - 

Partition configuration writes (core side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - register
     - used by
   * - 0x00 to 0x1F
     - NCO increment of {partition[2:0], antenna[1:0]}
     - the partition whose ``part_id`` matches
   * - 0x20
     - format code
     - every partition and the sequencer
   * - 0x21
     - prefix length
     - every partition and the sequencer
   * - 0x22
     - occasion placement (``OCC``)
     - sequencer
   * - 0x23
     - sequencer enable
     - sequencer
   * - 0x40 to 0x47
     - status clear of partition [2:0], data [7:0] bits to clear
     - that partition
   * - 0x80
     - commit
     - sequencer, which sets the apply bit of the next ``OCC_START``

Table writes cross ``cfg_cdc`` on a channel of their own, as one transfer of
table, index, I and Q, and go straight to ``tbl_bcast``.
