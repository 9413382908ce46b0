Delgany-NIU specification
=========================

Delgany-NIU is the remote-store network injection unit of one tile of a
16 by 16 mesh. It takes remote stores, get replies and store
acknowledgments from the tile's four cores and injects them into the tile
router through two 256-bit injection ports. It also counts, per destination
tile and core, the stores that are still waiting for their acknowledgment,
so that a core can fence. The block is built in ASAP7 for 1.05 GHz.

The ports, the bit layout of every message and the registers are defined in
the interface definition (Delgany-NIU interface), and are not repeated here.

Levels and data flow
--------------------

The design has two levels. The partition ``niu_part`` serves one core and is
hardened once and placed four times (``u_part0`` to ``u_part3``, all in R0,
with ``part_id`` tied to the core number). The top ``niu`` holds everything
that the four cores share.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Clocks
     - ``clk`` (0.952 ns), ``pclk`` (5 ns) and ``tck`` (20 ns), each on the
       port of its name and asynchronous to the other two. Only the top has
       ``pclk`` and ``tck``.
   * - Resets
     - ``rst_n`` (``clk``), ``presetn`` (``pclk``), ``trst_n`` (``tck``),
       active low
   * - Modes
     - ``func``, ``shift`` (every clock at 10 ns), ``mbist`` (functional
       clocks with the memory test engine running)

A packet passes these units in order, from the south edge of a partition to
the north edge of the top.

1. The link receiver registers the core link, decodes the beat's class and
   drives one ready per class.
2. The packetizer hashes the line address of a store into its destination
   tile and builds the network header.
3. The class queues hold stores and replies in four ``fakeregfile_128x64``
   macros each (128 flits of 256 bits) and acknowledgments in one
   ``fakeregfile_64x64`` (64 payloads of 64 bits). A queue that is empty,
   while its staging has room, is bypassed.
4. The channel staging holds, per class, one escape channel and two
   adaptive channels in flops: ``STAGE_DEPTH`` (3) flits each for stores
   and replies, and five for acknowledgments. The promotion timers live
   here.
5. The injection interface requests grants from the top and streams a
   granted packet on the partition's flit bus, one flit a cycle.
6. In the top, the injection arbiter with the credit reservation grants
   whole packets to the two router ports, and the port multiplexers and port
   registers drive ``rt0_flit_*`` and ``rt1_flit_*``.
7. The ledger counts every store header that leaves a port and every
   acknowledgment event that comes back, and answers fences.

The APB register block with the configuration bridge, the MBIST controller
and the TAP complete the top.

Pipeline
--------

A store whose beats arrive back to back, meeting empty queues and no
contention, reaches the router port six clock edges after the edge that
accepts its header beat. The testbench measures 6.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register loaded
   * - 0
     - link receiver input register (the accepting edge)
   * - 1
     - packetizer hash stage
   * - 2
     - packetizer header stage
   * - 3
     - channel staging (queue bypassed) and ``inj_req``
   * - 4
     - arbiter grant registers and each port's grant kind
   * - 5
     - partition flit output register, and the credit counters take the
       grant of edge 4
   * - 6
     - top port register, so ``rt<j>_flit_*`` is valid

The specification's limit is 8 cycles, so two stages are left for timing
closure. They may go on the flit path between the partition and the port
register, or into the packetizer. They never go into the reservation loop
(edges 3 to 4), which must stay one cycle.

``inj_req`` rises once the header is staged and the rest of the packet is
already inside the partition, either accepted from the link or being read
from the queue at one flit a cycle. The data flits then reach staging before
the stream needs them. For the table above, the data beats are accepted at
edges 1 and 2, staged at 4 and 5, and leave the partition at 6 and 7. When
the core leaves gaps between beats, the request waits for the last beat, and
the header reaches the port at edge 6 or four edges after the edge that
accepts the last beat, whichever is later. The latency figure is measured
with back-to-back beats.

A packet that meets a non-empty queue is written into it at edge 3 instead
of staging. The queue is read when a channel has room for the whole packet.
The read data is registered straight out of the macro (the read port
samples at one edge, and the wrapper's register loads at the next), so a
queued flit is staged three edges after its read is requested.

Three choices keep the grant and the staging writes off the slow paths.

* Staging pops are registered. A grant at edge ``g`` (or a promotion move)
  does not shift the staging slots at ``g+1``. Each channel registers its
  pop at ``g+1``, in one copy per 32-bit slice and one for the counts and
  flags, and shifts at ``g+2``. The injector takes a packet's first flit
  from slot 0 and every later flit from slot 1, so the header still reaches
  the flit bus at ``g+1`` and the data at ``g+2`` and ``g+3``.
* Staging writes are speculative. Incoming data is written past the last
  flit of all three channels of the class, and the channel choice reaches
  only the counts and the channel clock gates.
* Resets are local. The partition registers its ``rst_n`` once more in 21
  copies (one per unit, five per class), so each copy drives only its own
  unit. The configuration replay starts several ``pclk`` cycles after the
  reset ends, so the extra cycle loses no write.

The arbiter registers each port's grant kind one-hot beside the grant
registers (none, adaptive of 3 or 1 flits, escape of class ``c``). The
credit counters take that kind one edge after the grant, so no decision
path reaches them. Beside the counters the arbiter registers, for each
kind of next grant after which the port can grant again at once (none, an
adaptive grant of one flit, an escape grant of the acknowledgment class)
and for each way in which the credit being registered at the pins changes
the reserve (none, the shared count, or the unused reserve of one escape
class), whether each VC would still be eligible after the grant still
pending. The decision picks that eligibility with the registered kind and
way. The decision at edge ``g+1`` therefore sees the grant of edge ``g``
although the counters take it only at ``g+1``. After a grant of three
flits the port waits two cycles and its eligibility is held at zero, so
nothing is registered for those kinds; an RTL assertion checks that a
port waits whenever such a grant is pending. The counters, the pin
registers and the eligibility take a gated clock that runs only while a
credit or a grant can change them (see Clock gating).

A returned credit registered at the pins at edge ``c`` counts in the grant
loaded at ``c+1``, when the counters take it. With every other credit
withheld, the first flit that the freed credit lets go reaches the port at
``c+3``.

Messages
--------

Every flit is 256 bits. A store or a reply is a header flit and two data
flits (a 64-byte line), and an acknowledgment is a single flit. The bit
layouts of the header beat on the core link and of the header flit are in
the interface definition (sections Core link and Network flits). Their
meaning is as follows.

Store
   A remote store of one line. The destination tile is the address hash:
   bit ``k`` of the tile is the parity of the line address under
   ``HASH_MASK[k]``. The header carries the current ``EPOCH`` so that the
   acknowledgment can be matched to the reset period that sent the store.
Reply
   The answer to a get, carrying a line back to the tile that asked. The
   core gives the destination tile in the header beat.
Acknowledgment
   The destination's answer to a store. The core gives the destination (the
   tile that sent the store), the target core (the core that sent it), the
   low 32 bits of the line address and the echoed epoch.

The source tile (``TILE_ID``), source core and class are filled in by the
packetizer. Channel and route kind are filled in when the packet enters a
staging channel (1 or 2 with route kind adaptive, or 0 with dimension-order
route), and promotion rewrites both to 0. The payload bits of the header
beat travel in the header flit, and the data beats travel unchanged.

The NIU keeps the order of packets within one channel. Packets of one class
may leave in another order than they arrived, because they use different
channels and the mesh routes adaptively anyway. Ordering between a core's
stores and later work is what fences are for.

Staging and promotion
---------------------

A packet leaves its class queue (or the bypass) into an adaptive channel
that has room for all of it, alternating between the two, and else into
the escape channel. With no room anywhere it waits in the queue, and the
link's class ready falls when the queue can no longer take a whole packet,
counting the packets still in the packetizer. The store and reply queues
thus fill to 42 packets (126 of their 128 flits), and the acknowledgment
queue to all of its 64 entries.

A channel reserves room for the whole packet when the packet is admitted,
and gives all of it back at the edge at which the header shifts out, two
edges after the grant is loaded or after the drop edge ``d`` of a move. This
rests on two rules that the injector and the promotion move keep. Only a
header carries the first flag in the slots, and the other flits of a granted
or moved packet are popped in the next two cycles, one a cycle, so they
shift out at the next two edges. The next packet is written behind them at
no more than one flit a cycle. A three-flit channel therefore has room for
its next packet at the same edge as a five-slot channel that returned room
flit by flit, and it never holds more than three flits, so a larger
``STAGE_DEPTH`` would only add slots that are never written. For example,
the header of a store granted at edge ``g`` shifts out at ``g+2`` and its
last flit at ``g+4``. A store admitted through the bypass at the first edge
it can, ``g+3``, is written into slot 1 at that edge, behind that last
flit. An acknowledgment is a single flit, so its channels fill one slot per
packet while the router withholds grants, and they keep five slots.

A promotion timer runs on each adaptive channel while its head packet has
its request up and no grant. The timer fires when it has reached
``PROMO_LIMIT`` (0 acts as 1) and the escape channel of the class has room
for the whole packet and takes no write at that edge. The partition then
drops the channel's request at edge ``d`` and reserves the room in the
escape channel. From the drop until the move has ended, the class queue and
the bypass load nothing into that escape channel, so the room cannot be
taken twice.

If no grant for the dropped channel is loaded at ``d``, the packet moves to
the escape channel from edge ``d+1``, one flit a cycle, with channel and
route kind rewritten to 0, and ``PROMOTIONS`` counts it. If a grant is
loaded at ``d``, it wins. The packet is sent as granted, it is not moved or
counted, the escape room is given back and the timer restarts for the next
head. Either way the adaptive request reads 0 at ``d`` and ``d+1``, and
stays 0 while the packet moves, because the request register loaded at
``d+1`` would otherwise copy the staging from before the move and the
arbiter could grant an empty channel. While the escape channel has no
room, the timer holds at the limit and the adaptive request stays up.

The moved packet's escape request follows the rule of every staged header.
A header written into an empty channel while the rest of its packet is in
the partition reads 1 on its request from the edge that writes it, and any
other header one edge after the last flit ahead of it shifts out. The edge
therefore depends on what the escape channel holds after edge ``d``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Class
     - Escape channel empty at ``d``
     - Escape channel not empty at ``d``
   * - store, reply
     - ``d+1``
     - ``d+2``. The channel can only hold the last flit of a packet whose
       header has shifted out, because the move needs room for three
       flits, and that flit shifts out at ``d+1``.
   * - acknowledgment
     - ``d+1``
     - ``d+2`` if the last acknowledgment ahead had its grant loaded at
       ``d-1``, and otherwise ``g+3``, where ``g`` (``d`` or later) loads
       that acknowledgment's grant. Up to four acknowledgments can wait
       ahead in the five slots.

An escape request at ``d+1`` is safe for the same reasons as a bypassed
packet's. The header is in slot 0 from ``d+1``, the rest of the packet is
written at ``d+2`` and ``d+3``, and a grant loaded at ``d+2``, the earliest,
puts the data flits on the flit bus at ``d+4`` and ``d+5`` as for any other
packet. The grant still needs the escape credit of section Credit
reservation and arbitration.

For example, with ``PROMO_LIMIT`` at 1, a store staged at edge 3 whose
request is refused for lack of shared credit reaches the limit at edge 4
and has its request dropped there (``d``), provided the escape channel had
room for three flits at edge 3. It moves at edges 5 to 7 and requests the
escape VC from edge 5 if the escape channel was empty at edge 4. If the
last flit of an escape store granted at edge 1 was still there, that flit
shifts out at edge 5 as the moved header is written into slot 0, and the
request rises at edge 6.

Promotion count
~~~~~~~~~~~~~~~

``PROMOTIONS`` counts the moves of all three classes since the last
``rst_n`` or the last write of ``PROMO_LIMIT``, whichever came later, and
holds at 65,535. Any write of ``PROMO_LIMIT`` restarts the count in every
partition, whatever value it writes, the value already held included
(release 1.2). Software can thus measure the promotion rate of a new limit
in a running system, where the count saturates within milliseconds under
contention and a reset would need the drain procedure.

The restart is exact, and it cuts by edge. A partition applies the write
at edge ``w``, one edge after it registers ``cfg_wr_valid``, and its copy of
``PROMO_LIMIT`` changes at ``w``. A move is counted at its first edge
``d+1``. Every stage of the count is cleared at ``w``, so moves with ``d+1``
at or before ``w`` are not in the new count, the one at ``w`` included, and
every move with ``d+1`` after ``w`` is. Note that the timers read the new
limit from ``w+1``, so a move counted at ``w+1`` or ``w+2`` (at most one a
class) was still decided under the old limit.

With ``cfg_rd_addr`` held at 0x22, ``cfg_rd_data`` gives the old count at
``w``, 0 from ``w+1``, and includes a move with ``d+1`` at edge ``m`` from
``m+4``. For example, a write registered at edge 100 is applied at 101. A
move at 101 is lost, the count reads 0 at edges 102 to 105, and a move at
102 reads as 1 from edge 106.

Seen from APB, moves that end before the ``PROMO_LIMIT`` write's access
starts are not counted, moves that start after ``apb_pready`` ends the write
are counted, and a move in between may be either.

The count sees the write wherever it comes from.

* The replay after ``rst_n`` writes ``PROMO_LIMIT`` like every other
  register. The count is already 0 and no packet moves before ``RUN``, so
  it still reads 0 after the replay.
* An APB write of ``PROMO_LIMIT`` made during a replay waits behind it and
  restarts the count when it reaches the partitions.
* A lone ``presetn`` sends no write to a running ``clk`` domain, so the
  count carries on. The APB copy of ``PROMO_LIMIT`` reads 16 again while
  the partitions keep their own until the next ``PROMO_LIMIT`` write or
  replay. A domain that is out of reset but not running gets its replay,
  whose write finds the count at 0. A write crossing that ``presetn`` cuts
  has either reached the partitions, and restarted the count, or not.
* The write is registered on the ungated clock and holds the root gate
  open for the cycle that applies it, so a partition whose root clock is
  gated restarts at the same edge as a busy one.
* A saturated count restarts at 0 and counts again. Writes of other
  registers leave the count alone.

Credit reservation and arbitration
----------------------------------

Each router injection port has a shared buffer of 32 flits over the nine
VCs (VC = 3 x class + channel). Per port the top keeps the free count ``F``
and the flits held on each escape VC, ``E[c]``. Each escape VC keeps one
full packet of 3 flits reserved, so its unused reserve is
``U[c] = max(0, 3 - E[c])``, and the shared free count is
``S = F - U[0] - U[1] - U[2]``. A packet of ``L`` flits is granted on an
adaptive VC only if ``S >= L``, and on the escape VC of class ``c`` only if
``U[c] + S >= L``. Grants are whole packets, so the router never holds part
of a packet for lack of credit, and a request can never take the last
packet of room that a reply or an acknowledgment needs on its escape
channel.

The following example follows one port. After ``rst_n`` all 32 flits are
free, every reserve is unused and ``S = 32 - 9 = 23``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 10 34

   * - Event
     - ``F``
     - ``E[0..2]``
     - ``S``
     - Outcome
   * - adaptive traffic holds 20 flits
     - 12
     - 0, 0, 0
     - 3
     -
   * - adaptive store, ``L = 3``
     - 9
     - 0, 0, 0
     - 0
     - granted, since ``S = 3 >= 3``
   * - adaptive acknowledgment, ``L = 1``
     - 9
     - 0, 0, 0
     - 0
     - refused, since ``S = 0``
   * - escape reply (VC 3)
     - 6
     - 0, 3, 0
     - 0
     - granted from its reserve, since ``U[1] + S = 3``
   * - escape acknowledgment (VC 6)
     - 5
     - 0, 3, 1
     - 0
     - granted, since ``U[2] + S = 3``
   * - escape store (VC 0)
     - 2
     - 3, 3, 1
     - 0
     - granted, since ``U[0] + S = 3``
   * - second escape reply
     -
     -
     -
     - refused, since ``U[1] + S = 0``
   * - credit returns on VC 3
     - 3
     - 3, 2, 1
     - 0
     - the freed flit refills the reply reserve first
   * - credit returns on VC 1
     - 4
     - 3, 2, 1
     - 1
     - an adaptive acknowledgment now fits

A credit that would lift ``F`` above 32, or take an escape count below zero,
is dropped at the pin register, so a stray credit cannot widen the reserve.
The reserve of 3 flits holds on every escape VC, the acknowledgments' VC 6
included. The check of a decision reads the counters after every earlier
grant and every credit registered at the pins, the pending grant and the
last credit through the registered eligibility (see Pipeline). An RTL
assertion compares it with the rule applied to the counters in every cycle.

The arbiter decides once a cycle for both ports, from 36 channel requests
(nine per partition). A request is left out of the decision in these cases.

* Its channel was granted in one of the two previous decisions, because the
  registered request still shows the granted packet. After a grant at edge
  ``g`` the requests loaded at ``g`` and ``g+1`` are ignored, for every
  class.
* Its partition is still streaming. After a grant of ``L`` flits at edge
  ``g`` the next grant to that partition is at ``g + L`` or later.
* It is a store, and its core's ledger bank has reached the pause level or
  its core total is at the maximum.

A port that is still streaming makes no grant, by the same rule as a
partition.

A request is a candidate for a port if that port's credit check passes.
Inside a partition the first candidate in the order acknowledgment, reply,
store wins, with the escape channel ahead of the adaptive ones. Answers go
first because other tiles wait for them, while a store waits on nothing but
its own core. The partitions share one round-robin pointer. Port 0 takes
the first partition with a candidate from the pointer on, and port 1 takes
the first partition from the pointer on other than that one, so the two
grants always go to two different partitions. The pointer then moves one
past the last partition granted. Both ports can thus carry a flit every
cycle, and the sustained rate of two flits a cycle needs traffic from at
least two partitions.

Ledger and fences
-----------------

The ledger holds a 16-bit count of outstanding stores for every destination
tile and source core, in two ``fakeregfile_128x64`` banks. Bank ``b`` holds
cores ``2b`` and ``2b+1``. Word ``tile[7:1]`` holds four counts, and the
count of tile ``t`` and core ``i`` is at bits ``16 * (2 * t[0] + i[0])`` and
up. Banking by core pair keeps every bank at no more than two thirds of an
event a cycle at the full store rate, whatever the destinations.

A store header leaving a port register is an increment, and an accepted
acknowledgment event is a decrement. Each bank has an event queue of 16
entries and a read-modify-write pipeline that takes one event a cycle.
Events that arrive at one edge enter the queue in this order, the increment
from port 0, the increment from port 1, the decrement, and the query (a
fence marker or a window read) last. The queue assigns their slots at one
edge and writes them at the next, and only then counts them in its level.

Store grants of the bank's two cores pause while its queue holds 8 or more
entries, and queries are admitted only below that level. The level is read
from before the edge in both cases. An increment is counted in the level six
edges after its grant, and a port grants a store at most every third edge,
so at most two stores per port are on their way when the pause takes
effect. A decrement never raises the level of a queue that holds events,
because the queue pops one event a cycle and at most one acknowledgment
event arrives a cycle. The queue
must therefore hold the pause level plus five events (four increments and
a query), 13 at a pause level of 8. It has 16, so an event is never dropped
and acknowledgment events never need to be held off. An acknowledgment for
a zero count sets the sticky ledger error bit and leaves the count at zero.

A read of the macro in the same edge as a write to its word returns the old
word. Each event's read therefore meets the three words still ahead of it
in the pipeline by forwarding, with the address compares made a stage early
and registered, and takes the newest of them that is to its own word. Every
word leaving the modify stage is forwarded, whether it is written or not.
Back-to-back updates of one word, and updates two or three edges apart, are
thus exact.

Each core also has a 16-bit total in flops. It is incremented when one of
its stores is granted, and decremented at the read-modify-write stage only
for an entry that was not zero, so it never reads lower than the true
count. A core's store grants pause once its total reaches 65,531, which
leaves room for the grants already on their way, so no count overflows.

A fence enters on the core link behind the store beats accepted before it.
A store whose first beat is accepted at the same edge as the fence is
ordered ahead of the fence. A fence accepted between the beats of a store
is ordered behind that store, whose ready stays high to its last beat, and
no new store starts while the core's fence is pending. The partition counts
the stores it holds (headers accepted less tails sent). ``ldg_fence_valid``
rises at the edge after that count reads zero with the fence pending, so no
earlier than the edge after the last store flit of the core has left the
flit register. The top registers the fence and takes its marker at least
two edges after ``ldg_fence_valid`` rises. By then the increment of every
earlier store is in the bank queue, or arrives at the same edge and is
ordered ahead of the marker. An RTL assertion checks that no store header
of the core is in a port register when its marker is taken.

A core-wide fence is answered with ``ldg_fence_done`` once the core's total,
read from before the edge, is zero. A tile-scoped fence enters its bank
queue as a marker and reads its entry with forwarding. If the entry is zero
the fence is answered. If not, the fence posts its marker again, and
repeats until a read finds zero. No store of the core is granted while its
fence is pending, so the entry only falls, and the fence is answered a few
cycles after the decrement that brings the entry to zero. (The protocol
models arm the fence at the nonzero read and answer it at that decrement.
Both forms answer no earlier than the zero is written.)

Markers, their repeated reads and ``LEDGER_COUNT`` reads through the APB
window share one query slot per bank, with the two cores' markers taking
turns ahead of the window read. A marker is posted again only after its
read has returned, so a window read waits only a few cycles while the
queue is below the pause level. A query is admitted to a bank queue only
while the queue is below the pause level. They wait
otherwise, so they cannot take the room that granted stores and
acknowledgments need.

A pending fence holds its partition's root clock gate open, so the answer
is never lost behind a closed gate.

Configuration and status
------------------------

The APB block on ``pclk`` holds the master copy of every configuration
register. A write crosses to ``clk`` by a request and acknowledge handshake
with the data held stable, and the top broadcasts it on ``cfg_wr_*`` to the
four partitions and to its own units. Status reads cross back the same way.
The read data is loaded before its acknowledge rises and kept through
``rst_n``, so a read whose acknowledge is crossing back when ``rst_n`` is
asserted returns the value that the acknowledge carried, and one that the
reset meets earlier waits and returns the value after the reset.
The bridge starts a crossing only while the returned acknowledge reads low,
so a crossing cut by ``presetn`` has either taken effect or not, and is
never mistaken for the next one.

A write reaches a partition's copy one edge after the edge that registers
``cfg_wr_valid`` there, and every register load after that reads the new
value (the hash stage reads the masks, the header stage reads
``TILE_ID`` and ``EPOCH``, the timers read ``PROMO_LIMIT`` and the link
reads ``LINK_ENABLE``). A packet that has already passed the stage keeps
the old value. Seen from the ports, packets accepted before the APB access
starts use the old value, packets accepted after ``apb_pready`` ends the
write use the new one, and those in between may use either. A hash mask is
written in two halves, so software changes masks only while the links are
closed, or accepts that stores in between are hashed with a mixed mask.

Counted in ``clk`` edges, the crossing of a write is fixed. The bridge takes
a command at the third edge after the APB block raises the request (two
synchronizer stages, then its own register) and drives ``cfg_wr_valid`` from
that edge. The partitions register it at the next edge and write their
copies at the one after, so a ``RUN`` write raises the class readies at the
sixth edge after its request.

Closing a link with ``LINK_ENABLE`` takes effect at the next packet
boundary. A packet whose first beat has been accepted keeps its ready
until its last beat.

Resets
------

Each domain has an asynchronous-assert, synchronous-deassert synchronizer
at the top. All other registers use synchronous reset, so that every one of
them can be a scan flop. A partition's reset input comes from the top's
``clk`` synchronizer through one register stage, and the partition registers
it once more per unit (see Pipeline). The registered reset opens every
clock gate, so gated registers see it, and ``rst_n`` must be held low for
at least 16 ``clk`` cycles. It must also be held low for at least 3
``pclk`` cycles, because the APB block samples the ``clk`` domain's
registered reset as a level in ``pclk``, through one synchronizer for the
replay and one for the ``EPOCH`` advance. Against a slow ``pclk`` a
shorter reset can be missed by both synchronizers, which leaves the links
closed, or by one of them, which reopens the links with the old ``EPOCH``.
At 200 MHz a reset of 16 ``clk`` cycles spans more than 3 ``pclk`` cycles.
The reset simulation holds ``presetn`` and ``trst_n`` for 4 cycles of their
own clocks, and these are the widths that have been tested.

``rst_n`` alone
   Every ``clk``-domain register is reset, including the configuration
   copies, the credit counters (all 32 flits free) and the core totals.
   Queued and staged packets are dropped. The router side of both injection
   ports and the cores' link state must be reset with it (see the rules
   below). The APB block sees the ``clk`` domain's registered reset, its
   ``RUN`` and the ledger's sweep done through a two-flop synchronizer. It
   advances ``EPOCH`` by one when the reset begins, and replays every
   configuration register whenever the ``clk`` domain is out of reset but
   not running. ``RUN`` is the replay's last write, and the APB block sends
   it only after it has seen the ledger sweep both banks to zero (128
   cycles), so ``RUN`` in a partition means that both are done, and the
   class readies stay low until then. A reset during the replay restarts
   it. An APB write updates the APB copy at once, and its crossing waits
   while the ``clk`` domain is in reset and behind a replay in progress.
   Because the replay sends the APB copies, the new value is never
   overwritten by an older one. A write made during the reset ends
   (``apb_pready``) once the ``clk`` domain is out of reset, and a status
   read waits until then. ``pclk`` must run while ``rst_n`` is used.
``presetn`` alone
   The APB registers return to their reset values, except ``EPOCH``, its
   used flag and the ``RUN`` spacing counter (see the rules below), and the
   bridge is reset. A running
   ``clk`` domain keeps its copies, which the next write or replay
   overwrites, so until then an APB read of a configuration register can
   differ from the value in use. A ``clk`` domain that is out of reset but
   not running gets its replay as usual. A crossing that was cut is handled
   as described above.
``trst_n`` alone
   The TAP goes to Test-Logic-Reset with ``IDCODE`` selected, and any MBIST
   request is dropped. A test that is running finishes.

The following rules are settled for resets that meet traffic.

* The TAP's request to the memory test engine and ``tdo`` are masked by
  the ``tck`` reset synchronizer's output. A TAP that has never been reset
  (``trst_n`` low, ``tck`` stopped, registers in their power-up state)
  therefore cannot start a test, because the synchronizer's asynchronous
  clear holds the mask without a clock. The command (start, clear) is not
  masked. It is held from the update that raises a request until the next
  such update, and no reset changes it, so the engine always samples a
  stable command.
* A lone ``rst_n`` in operation would lose the acknowledgments and replies
  that this NIU has accepted but not yet sent, and other tiles' fences wait
  for them. A reset in operation is therefore done by software in steps.
  It closes the core links (``LINK_ENABLE = 0``), waits until every
  partition's ``QUEUE_LEVEL`` and ``STAGE_LEVEL`` read zero, so the
  accepted acknowledgments and replies have left through the router ports,
  and only then asserts ``rst_n`` together with the router port. At
  power-up ``rst_n`` is applied at once. This is an integration rule.
* When ``rst_n`` cuts a packet on a port, the router side of that injection
  port completes any packet whose header has left its buffer with
  error-marked flits up to the tail, and the destination discards such a
  packet. This is an integration rule, because the NIU alone cannot finish
  a packet whose data it has just dropped.
* ``EPOCH`` is 4 bits and kept in the APB domain. It advances by one at
  the assertion of ``rst_n``, but only if the replay has issued a ``RUN``
  write since the last advance, because no store can have carried an epoch
  before that write. ``EPOCH`` and its used flag survive a lone
  ``presetn``. They are reset only when ``presetn`` is asserted while the
  ``clk`` domain is seen in reset through a synchronizer that has no reset
  of its own, which is the power-up case.
* The replay's ``RUN`` writes are at least ``EPOCH_HOLD_CYCLES`` = 512
  ``pclk`` cycles apart (2.56 us), counted by a saturating counter of the
  cycles since the last ``RUN`` write. After an ``rst_n`` the ``RUN`` write
  waits for the replay, the sweep and whatever is left of the 512 cycles
  since the previous ``RUN`` write, and for nothing else, so that a reset
  in operation reopens the links without a fixed wait. This holds after a
  lone ``presetn`` as well, whose replay (of a ``clk`` domain that is out of
  reset but not running) also ends in a ``RUN`` write. Each reset treats
  the counter as follows.

  * At power-up it is set full, and the first ``RUN`` write does not wait.
    No earlier ``RUN`` write matters then, since ``EPOCH`` restarts at 0
    and no acknowledgment of the block's stores may be in the mesh.
  * A lone ``rst_n`` or a lone ``presetn`` leaves it counting. Set full,
    it could let the ``RUN`` writes before and after the reset come closer
    than 512 cycles, which the epoch's reuse bound below needs. Cleared as
    if ``RUN`` had just been written, it would keep the spacing but hold
    the links closed for up to 2.56 us after the reset, which the rule
    above forbids. So the counter survives both, and the rule that needs
    it is the wait rule above.
* The ledger accepts an acknowledgment event only when its epoch equals the
  ledger's own copy and the sweep and replay are done. A fence covers the
  stores accepted since the last ``rst_n``.
* An epoch value that was used returns no sooner than 15 counter periods
  (7,680 ``pclk`` cycles, 38.4 us) after the ``rst_n`` that ended its use,
  and only after 15 other values have been used. Take value v in use until
  ``rst_n`` at time a. Every value is used before the next is created, the
  ``RUN`` write of v+1 comes after a, and the ``RUN`` write of v+16 comes
  at least 15 x 512 ``pclk`` cycles after that of v+1. An acknowledgment of
  v arriving before the ``RUN`` write of v+1 is discarded because ``RUN``
  is 0, and a later one meets a different epoch until v returns. So every
  acknowledgment must arrive within 7,680 ``pclk`` cycles of the ``rst_n``
  that follows its store, or before the 16th advance of ``EPOCH`` counting
  the advance at that ``rst_n``, whichever is later. Software can see the advances in ``EPOCH``.
* The configuration bridge broadcasts a ``RUN`` write only once ``EPOCH``
  has been written since the ``clk``-domain reset and the ledger sweep is
  done. A ``RUN`` command still held from before a short ``rst_n`` is
  acknowledged and dropped, and the APB block replays again when it sees
  the reset.
* Every acknowledgment event is discarded from the assertion of ``rst_n``
  until both the ledger sweep and the configuration replay are done.
* A tile fence marker, and any repeated read for a waiting fence, is
  admitted to a ledger bank queue only while the queue is below the pause
  level (see Ledger and fences).

MBIST is followed by ``rst_n``, which also clears the SRAM fail flags, so
the test result is read before the reset.

Power-up
~~~~~~~~

At power-up ``rst_n`` and ``presetn`` must be asserted together, both low
at the same time for at least 3 ``pclk`` cycles, and ``trst_n`` with them.
The overlap lets the APB block see the ``clk`` domain in reset through its
synchronizer while its own reset is held, which returns ``EPOCH`` and its
used flag to 0 and sets the ``RUN`` spacing counter full. The two may end
in either order, because the replay follows whenever the ``clk`` domain is
out of reset but not running. ``EPOCH`` reads 0 afterwards.

The block has no power-on input, so it cannot tell a power-up from a reset
in operation, and the rules above make a lone ``presetn`` keep ``EPOCH``
and a later ``rst_n`` advance it. From an unknown state, any other order
therefore leaves part of the block unknown, and it is outside these rules. The table gives what the
gate-level reset simulation shows for each
order, in four states (``make reset-sim``) and from eight random two-state
starts, which stand for silicon (``make reset-sim-random``), both on the
routed netlists of release 2.2. A start counts
as a power-up when every class and fence ready is up within 1.28 us of the
release (half a ``RUN`` spacing), no flit and no ``apb_pready`` came
unasked, and ``RUN``, ``EPOCH``, ``TOP_STATUS`` and the configuration in the
APB block and in a partition read as after power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Order from an unknown state
     - Four states
     - Two states, eight random starts
   * - ``rst_n`` and ``presetn`` together, released at once or
       ``presetn`` 1 us later
     - every control output known, readies up at the end
     - all eight as a power-up, readies up 625 ns (624 ns) after the last
       release
   * - ``rst_n`` alone
     - class and fence readies unknown (16,736 samples), because the APB
       block was never reset
     - two as a power-up and one with a random ``EPOCH`` and the readies
       up late (3.6 us). In five the APB block's random configuration is
       replayed into the partitions, no ``RUN`` write is seen and the
       readies of closed links never rise
   * - ``presetn`` alone
     - ``apb_pready`` unknown (395 samples), because the ``clk`` domain was
       never reset
     - two as a power-up; five with the readies up 1.4 to 3.6 us after the
       release and a random ``EPOCH``, because the ``RUN`` spacing counter
       starts from its random value; in one the ``clk`` domain's random
       state closes links and sends stray flits
   * - ``trst_n``, ``presetn``, ``rst_n`` in turn
     - class readies unknown (33,865 samples), because ``EPOCH`` and the
       ``RUN`` spacing counter keep their unknown power-up contents
     - two as a power-up; six with the readies up 1.3 to 3.9 us after the
       release and a random ``EPOCH``, the configuration as after power-up

Note that a reset synchronizer whose two stages do not both start at 1
holds its own domain in reset for an edge or two at power-up. In the
random starts this happened in the ``pclk`` domain in three of eight and
in the ``clk`` domain in three, and it is why some lone orders came up
right. Silicon cannot count on it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Resource
     - Requests
     - Outcome
   * - Router ports
     - grants of both ports in one decision
     - Both are made, to two different partitions, from the shared
       round-robin pointer.
   * - One ledger word
     - two increments and a decrement in one cycle
     - All are applied, one a cycle, in a free order, with forwarding
       between back-to-back updates.
   * - Ledger bank queue
     - a fence marker and queued events
     - The marker is placed after every event already queued, and after
       events that arrive in the same cycle.
   * - Configuration copy
     - a configuration write during traffic
     - It takes effect for headers built from the cycle after the write
       reaches the partition. A packet in flight keeps the old value.
   * - Adaptive head packet
     - promotion and a grant in the same cycle
     - The grant wins and the packet is not moved.
   * - Configuration copy
     - an APB write and the replay
     - The write waits until the replay is done.
   * - Core link
     - an access in the first cycle after ``rst_n``
     - Not accepted. Every ready stays low until ``RUN``.
   * - APB
     - an access in the first cycle after ``presetn``
     - Accepted. ``apb_pready`` stays low while the synchronizer releases
       the block, then the access completes.
   * - TAP
     - ``tms`` in the first cycle after ``trst_n``
     - The TAP is in Test-Logic-Reset and stays there until its
       synchronizer releases, then follows ``tms``.
   * - Acknowledgment events
     - an event in the first cycle after ``rst_n``
     - Discarded, as is every event until ``RUN``.

Clock gating
------------

Gating follows the hierarchy. Each partition has one gate at its clock
root, one per class and one per channel, and each class queue's read data
and the link's input data register have a gate of their own. A small group
stays ungated (the link receiver's input control, the wake-up logic, the
configuration capture and the memory test collars). Every SRAM port clock
is gated by that port's access enable in its wrapper, so a macro draws
clock power only on access.
At the top, the configuration copy, each ledger bank and each output port's
data register have a gate: a port's 256 data flops are clocked only in a
cycle that loads a flit. Each port's credit tracker has a gate that runs
while a credit is at the pins or registered, while a grant is pending,
in the cycle after either, and in and just after reset, so its counters
and registered eligibility draw no clock power on an idle port. Clock gates, SRAMs and synchronizers sit behind the wrappers
``clock_gate``, ``sram_2p_128x64``, ``sram_2p_64x64`` and ``sync_2ff``, and
each gate's test enable is driven by ``scan_en``.

The RTL instantiates 151 gates through ``clock_gate``, counted below by
level and unit. The testbench takes its expected count from the unit total
of this table, and its ``idle`` run counts the gates that carry its probe.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Level
     - Unit
     - Gates
   * - partition
     - root
     - 1
   * - partition
     - classes, one each
     - 3
   * - partition
     - channels, three for each class
     - 9
   * - partition
     - queue read data, one for each class
     - 3
   * - partition
     - link input data register
     - 1
   * - partition
     - SRAM ports, write and read of nine SRAMs
     - 18
   * - partition total
     - one partition
     - 35
   * - four partitions
     - ``u_part0`` to ``u_part3``
     - 140
   * - top
     - configuration copy in the APB block (``pclk``)
     - 1
   * - top
     - ledger banks, one each
     - 2
   * - top
     - ledger SRAM ports, write and read of two SRAMs
     - 4
   * - top
     - port data registers, one for each port
     - 2
   * - top
     - credit trackers, one for each port
     - 2
   * - top total
     - the top's own units
     - 11
   * - unit total
     - four partitions and the top
     - 151

The root gate opens from the ungated input register, one cycle ahead of the
hash stage, so gating adds nothing to the latency of an idle store. It is
held open by a pending fence, by the registered reset and while any class
holds a packet. A class gate opens while its queue, its staging or the
packetizer holds a packet of that class, and a channel gate while the
channel holds flits or is being written.

Clock tree
~~~~~~~~~~

The partition's tree is built to a mean register latency of 315 ps within
10 ps at SS on estimated wires, with a skew bound of 30 ps. Where the delay
buffers at its root overshoot the band, the last one is sized to land
inside it.

The top's tree balances the top's own registers. Each partition then sits
at a fixed offset from them, the balance point:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Balance point
     - SS (ps)
     - FF (ps)
   * - partition registers' mean arrival, after the top's registers' mean
     - -30
     - -16
   * - tolerance, views and flat top alike
     - 5
     - 5

The partition's views carry its registers' mean latency from the clock pin
at each corner, beside the timing model (``niu_part_ss.latency`` and the
others), because the model's own tree paths end at the SRAM clock pins, 60
to 80 ps after the registers. After the tree, the top pads each partition's
clock pin with delay buffers until the pin's arrival plus that latency meets
the point at SS, less 23 ps, because on estimated wires the top's
registers come out later than routed by more than the partitions' do. In
the ECO stage, on extracted wires, each of those buffers is sized again
(BUFx4 to BUFx16f, strong cells only, so that the pin sees a sharp edge as
the views assume, in low or regular VT, which slows SS more than FF) to
bring the worse of SS and FF closest to the point. The flat top puts the
partitions' registers about 2 ps (SS) and 1 ps (FF) later than the views
do, so the sizing aims half of that earlier. After the ECO's own routing
the chains are measured again on a new extraction and, where a partition
lies more than 4 ps from that aim, sized again (the buffer on the shared
clock net keeps its size after the first pass) and routed again. ``make
clock-report`` fails when the figure by the views or by the flat top lies
more than 5 ps from the point.

The point is a deliberate offset from equal latency. We measured the
boundary paths on the placed top with its tree (stage ``3_cts``) and on the
routed top, once with the partitions' registers 30 ps ahead (the point of
releases 1.0 to 1.2, reached by the views' tree midpoint) and once at equal
latency. The worst slack of each group is below, setup at SS and hold at
FF; the runs are described in the run record *Clock balance of the
partitions at the top*. The tree columns come from one placement and tree
with only the padding changed. The routed columns also carry each run's
own setup and hold repair and routing, so they differ from the tree
columns by more than the offset alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Boundary paths
     - -30 ps, tree
     - equal, tree
     - -30 ps, routed
     - equal, routed
   * - requests into the arbiter (setup)
     - +75.6
     - +72.3
     - +65.1
     - +103.6
   * - flits into the port registers (setup)
     - +149.4
     - +133.4
     - +68.7
     - +101.5
   * - grants into the partitions (setup)
     - +70.1
     - +89.4
     - +67.8
     - +88.8
   * - any path into a partition (setup)
     - +46.1
     - +50.2
     - +45.6
     - +16.2
   * - hold at the partition inputs
     - +37.5
     - +17.6
     - +41.0
     - +27.8
   * - hold at the partition outputs
     - +25.2
     - +30.8
     - +34.9
     - +34.0
   * - worst of all
     - +25.2
     - +17.6
     - +34.9
     - +16.2

The core-link inputs run from the top's ports straight to the partition
pins with a hold budget of 0 from the top's registers. With the
partitions' registers at the top's, hold repair puts about 780 buffers on
those feedthroughs, and their setup falls to +16 ps. Moving the partitions
30 ps ahead gives the paths out of them (requests and flits) 30 ps more
and the grants 30 ps less, and the grants keep +70 ps after repair, so
every group keeps more than 25 ps.
So the point stays where the earlier releases had it, now stated and held
by the partitions' own latency instead of the views' tree midpoint.

The clock gates that drive the SRAM clock pins are taken off the clock
before the tree is built and then joined, as ICGx4 cells, to the register
leaf net nearest each of them. Each SRAM is thus clocked from the register
tree with its own registers, and there is no separate macro tree.

The clock report of the routed levels (``make clock-report``, run 8 of the
release record, extracted) reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS (ps)
     - FF (ps)
   * - partition registers, mean latency
     - 297.7
     - 180.4
   * - partition registers, spread
     - 16.6
     - 11.0
   * - partition SRAM clock pins, after the registers' mean
     - +62.3 to +74.4
     - +31.8 to +41.6
   * - top ``clk`` registers, mean latency and spread
     - 476.7, 21.9
     - 292.4, 13.0
   * - partition registers by the views, after the top's mean
     - -30.5 to -28.0
     - -13.9 to -12.2
   * - partition registers in the flat top, after the top's mean
     - -27.2 to -25.5
     - -12.7 to -11.1
   * - ``pclk`` / ``tck`` registers, mean latency and spread
     - 159.3, 3.7 / 96.3, 1.8
     - 95.2, 6.0 / 57.9, 1.5

The flat top reads the partitions about 2 ps later than the views, because
their latency is taken with a sharp edge at the clock pin.

Test
----

Full scan covers every register of the three domains except the six reset
synchronizer flops, which need an asynchronous clear that no ASAP7 scan
flop has. In test mode the reset ports drive the synchronized resets
directly, through an instantiated kit AND-OR cell (``test_mode & port |
!test_mode & stage2``), so that synthesis cannot merge the select into logic
that passes the raw port with ``test_mode`` low. Chains never mix clocks, so no lockup latches are needed. Flops
are swapped for ``SDFH`` cells after the floorplan and stitched by location
after the first global placement, each chain as a U in a strip so that both
of its ends lie at the edge with the scan ports (the east end of the north
edge in a partition, the east edge at the top). No chain ends on a
synchronizer's first stage. The SRAMs are not on the chains, and MBIST
covers them.

Every ``SDFH`` inverts between ``SI`` and ``QN``, so a chain of odd length
is inverted from ``scan_in`` to ``scan_out``. The gate-level scan
simulation of the placed netlists traced and shifted these chains.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - partition ``p``, 0, 2 and 5 (top ``8p``, ``8p+2``, ``8p+5``)
     - ``clk``
     - 1,429
     - inverted
   * - partition ``p``, 1, 3, 4, 6 and 7
     - ``clk``
     - 1,430
     - true
   * - top 32
     - ``clk``
     - 1,079
     - inverted
   * - top 33
     - ``clk``
     - 1,080
     - true
   * - top 34
     - ``pclk``
     - 455
     - inverted
   * - top 35
     - ``tck``
     - 60
     - true, shifted in 59 cycles

Chain 35 holds one falling-edge flop, the TAP's ``tdo_q``, second in the
chain between two stages of the memory test handshake's synchronizer.
Behind a rising-edge flop it passes its bit within the same cycle, so the
chain shifts in 59 cycles with 60 flops. A pattern generator must be given
this edge.

The constraints of the three modes treat the test inputs as follows. In
``func`` and ``mbist``, ``scan_en`` and ``test_mode`` are held at 0, since
scan is off in operation. In ``shift``, ``test_mode`` is held at 1 and
``scan_en`` is timed as a switching input at the 10 ns shift period.

The MBIST controller runs March C- at speed on all 38 SRAMs at once (ten
operations per address, about 1,300 cycles). It broadcasts each step on
``mbist_*``, and each SRAM wrapper compares its own read data one cycle
after the read and keeps a sticky fail flag. The 64-word macros ignore the
upper half of the addresses. At each turn of the March sequence an address
is read in the cycle after it was written, which the macro allows (only a
read on the write's own edge returns the old word). MBIST runs with
traffic stopped and drained. The ledger's counts are lost in the test,
together with any acknowledgment event that arrives meanwhile, and the
``rst_n`` that follows clears the ledger and advances the epoch.

The TAP (IEEE 1149.1, 4-bit instruction register, ``IDCODE``, ``BYPASS``,
``MBIST_CTRL`` and ``MBIST_STATUS``) runs on ``tck``. It starts the
controller through a handshake to ``clk`` and captures the result through a
second one. There is no boundary scan.

The block's clock-domain crossings are the configuration handshake
between ``pclk`` and ``clk`` (writes, status reads and clears), the memory
test handshake between ``tck`` and ``clk`` with the engine's done flag, the
synchronizer that brings the ``clk`` domain's reset, ``RUN`` and sweep done
to ``pclk``, and the three reset synchronizers. The sweep done that crosses
is a register in ``clk``, so that one flop launches it. The SRAM fail flags
change only while a test runs and at ``rst_n``, and are read after done and
before the ``rst_n`` that follows a test, so they cross as quasi-static
signals (a capture within two ``tck`` edges after that ``rst_n`` can still
see done through its synchronizer with the flags cleared); the any-fail bit of ``MBIST_STATUS`` is a register in
``clk`` that ORs the 38 flags, and bit 4 of ``TOP_STATUS`` reads the same
register. Each crossing is bounded by the period of the faster
of its two clocks.

Floorplan
---------

The outline is a rectangle of 340.740 by 222.210 um (1.53:1). The four
partitions stand in a row along the south edge with channels of about
12 um between them, under a 45.09 um band of top logic along the north
edge. A strip of top rows, 3.24 um high, runs along the south edge and
holds the core links' port buffers. Data flows north through every
partition and converges in the band on the two router ports at the middle
of the north edge. The figures below are those of release 1.1, the routed
top (``route_top_23``) with the routed partition (``route_part_11``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Placement (x, y of the lower-left corner, width by height, in um)
   * - south strip
     - 0, 0, 340.740 by 3.24
   * - partitions 0 to 3
     - x = 3.024, 89.424, 175.824 and 262.224, y = 3.24, each 74.682 by
       173.880
   * - channels
     - the gaps of 11.718 um between partitions, 3.24 to 177.12 in y
   * - top band
     - 0, 177.12, 340.740 by 45.09
   * - APB, MBIST and TAP region
     - the east 56 um of the band

Partitions stand on a grid of 0.432 um, a multiple of the site and of the
M5 track pitch, so that their pins lie on the top's M5 tracks. This is why
a channel can fall a few hundred nanometres short of 12 um. The floorplan script snaps
every other figure to the placement rows (0.27 um) and the site grid, and
starts each SRAM column on a multiple of 2.16 um so that every SRAM pin
lies on an M4 track.

The band was first 38 um, enough for the ledger SRAMs upright (33.6 um
plus halos). The global route of the top then left 412 edges over the
adjusted capacity and detailed routing 274 violations, most of them at the
west edge of the test region, and a band of 45.09 um with a test region of
56 um took that to 41 edges and 120 violations.

In a partition the four store SRAMs and the acknowledgment SRAM stand in a
column flush with the west edge (orientation MY), and the four reply SRAMs
in a column flush with the east edge (R0), so that the macros' pins face
the logic between them. The packetizer sits near the south edge and the
staging and injection registers near the north edge. The top band holds,
from west to east, the ledger with its two SRAMs upright, the arbiter and
port multiplexers under the router pins, and the APB, MBIST and TAP logic
beside the east pins. An SRAM is never turned by 90 degrees, because its
pins and power rails are on M4, which runs east and west. The stock tap
step, with the tap cell as its end cap, reaches every row piece in the
channels, the strip and beside the SRAMs, and the project's own tap step
and the floorplan check confirm that none is left without a tap.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Edge
     - Pins
   * - top
     - south
     - the four core links (4 x 275), each below its partition
   * - top
     - north
     - both router ports with their credits (2 x 268) and the
       acknowledgment events (15) at the middle, ``clk`` and ``rst_n`` at
       the centre
   * - top
     - east
     - APB (81), JTAG (5), scan (74), ``pclk`` and ``presetn``
   * - partition
     - south
     - the core link (275)
   * - partition
     - north
     - everything else (409), on M5, with the scan pins at the east end

From release 2.0 on, every signal pin of both levels stands exactly where
release 1.2's abstract has it: the same layer, the same rectangle and so
the same order along each edge. The floorplan places the pins from a list
per level (``flow/pins/``, written by ``flow/pin_list.py`` from release
1.2's abstracts with ``make pin-lists``), and stops if a port is missing
from the list, a listed pin is not a port or the die has another size.
``make lef-compare`` compares both abstracts with release 1.2's. The rules
of the table above are how release 1.1 chose those places; they are read
only by a level whose settings name no list.

Partitions route signals on M2 to M6. A third of the M6 tracks are kept free by
routing blockages in horizontal stripes, a 3.6 um stripe in every 10.8 um
of height, so that the top can route east and west over the partitions
(the requirements reserve them for the mesh links). The top routes signals
on M2 to M7, and M8 and M9 carry only power.

Spare cells
-----------

Both levels carry spare cells for changes in metal only. They stand in
groups, and every group holds the same cells, all regular-VT:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function, with the inverters
   * - ``INVx1``
     - 2
     - polarity, or a small delay
   * - ``BUFx4``
     - 1
     - a load split or a long wire
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a mux or an and-or term
   * - ``XOR2x2``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - a new register, the scan flop of the design, so that it joins a chain in metal
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

Spares are named ``spare_<group>_<kind>_<n>`` (``spare_12_nand2_1``,
``spare_12_flop_0``) and their tie ``spare_<group>_tie``. Every input of a
group, the flop's clock, data, scan input and scan enable included, is on
the group's tie net (``spare_<group>_low``), and every output is left open.
The flop therefore takes no clock and no scan position: the groups are
placed after the scan chains are stitched, and the scan check leaves flops
out whose clock comes from a tie cell. Spares are placed and ``LOCKED`` and
marked dont_touch, with their tie nets, so that no repair, tree, placement
or ECO step of the flow sizes, moves or removes one. Each stage checks that
they are still as placed before it writes its database. They are not
counted as synthesized cells, and their leakage is part of every power
figure.

Every register must have a cell of each kind within 15 um of wire
(Manhattan distance from the register's centre to the nearest spare of
that kind). ``make spare-check`` measures it on the final database of each
level and fails above 15 um. The rule comes from an added wire's delay at
SS. A 15 um wire on M2 or M3 carries about 2.6 fF (0.17
fF/um) and 0.5 kOhm, so it adds about 17 ps behind an x1 spare gate
(6.5 ps/fF at SS) and about 5 ps behind the ``BUFx4``, plus under 1 ps of
its own. The rule bounds the wire only: a change that puts a spare gate
between two registers adds two such wires (about 34 ps) and the gate
itself, so it suits paths with about 50 ps of slack or more, and every
metal change is timed again before it is taken. The placement aims at 12 um, because a group's cells spread over the
nearest free sites around its centre.

The groups are placed after global placement and legalization, into sites
that are still free, by ``flow/spares.tcl``, which finds rows, free sites
and registers in the database. It takes the open registers from the south,
centres a group on the mean of those within 12 um of the first one, and
lets it serve the nearest registers in reach up to a cap (200 in the
partition, 100 in the top), so that dense staging rows get more groups.
In the partition the groups spread over all its rows. In the top they stand
only in rows that hold registers, within the span of those registers, which
keeps them in the north band and the east region and out of the south
strip and the channels, where only port buffers stand. A cell that finds
no free site within 15 um of its group's centre is placed there and
legalized with the rest, inside the centre's region. The groups and their places are listed in the
integration notes, section Spare cells, with each spare flop's nearest scan
chain link and clock leaf.

The rule gives 70 groups in the partition (840 cells, 1.9% of its 43,719
placed cells) and 56 in the top (672 cells, 3.0% of 22,091), in run 8 of
the release record. The top's share is higher because its registers are
spread thinly along the band, where the distance, not the cap, sets the
count. A uniform lattice of the same reach would need about 45 groups in
the partition; the placement takes more because it centres each group on
the registers still open.

Power grid and IR drop
----------------------

In a partition, M1 and M2 rails follow the rows, M5 straps run north and
south, and M6 straps run east and west in the two thirds of the height
outside the stripes, two VDD and VSS pairs in every 10.8 um. The M6 straps
are the partition's power pins. The SRAMs' M4 rails join the M5 straps that
cross them. The top grid has M7 straps over the whole outline, joined to
the partitions' M6 straps, and M8 and M9 meshes above them. The band, the
strip and the channels have rails and M5 and M6 straps of their own.
Flip-chip bumps lie on a 50 um pitch over the outline, alternating VDD and
VSS in a checkerboard, and are the IR sources on M9: each 10 um pad feeds
the M9 straps of its net under it. The top's straps of one net repeat every
5.4 um on M7, 7.2 um on M8 and 6.0 um on M9 (2 um wide on M8 and M9).

The specification allows a 3% static drop per rail at 1.25 times full-load
power. Static drop scales with current, so the limit at full-load power is
2.4%. The top takes 1.8% (from a bump to a partition pin, and to its own
cells) and a partition 0.6% (from its pins to its cells). At the typical
supply of 0.70 V that is 12.6 mV for the top and 4.2 mV for a partition. The
top gets the larger share because it carries the whole block's current and
spreads it from bumps up to 50 um away, while a partition spreads its own
current over straps a few micrometres apart. The two figures are the
``ir_drop_pct`` limits of the two levels, checked at full load. The
project's own script reports the drop at 1.25 times full load and draws the
maps.

Power and drop estimates
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make power`` and ``make ir`` on the routed
databases of ``route_part_11`` and ``route_top_23`` (run 5 of the release
record, release 1.1), at TT with extracted wires. Activity comes from the testbench's
``workload``, ``one_core`` and ``idle`` runs on the final netlists. The
whole split by level, load and group is the generated table
``runs/power_table.rst``. The SRAM figures rest on the typical-only
estimates of the Open points and scale with the counted access rates, so
every figure that includes them is an estimate too. The drop is the
project's own run with the bumps as sources.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Value
     - Limit
     - Result
   * - unit standard-cell power, full load
     - 61.24 mW (release 1.0: 70.50)
     -
     -
   * - idle over full load, unit, standard cells
     - 11.3% (6.90 mW; release 1.0: 7.34)
     - 15%
     - meets
   * - one core over full load, unit, standard cells
     - 38.7% (23.69 mW; release 1.0: 27.23)
     - 40%
     - meets, with little room
   * - SRAM power, full load (38 macros)
     - 27.20 mW
     -
     - estimate
   * - partition drop, VDD / VSS, 1.25 times full load
     - 0.52% / 0.48%
     - 0.75%
     - meets
   * - top drop, VDD / VSS, 1.25 times full load
     - 1.32% / 0.94%
     - 2.25%
     - meets

The first estimates, from the placed databases before the clock tree, are
in the record "Power and IR drop of the placed levels"; they missed every
drop share, because each clock gate then drove all its registers itself and
the partitions' supply pins were not yet joined to the top grid.

Timing budgets and corners
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - hold
   * - TT
     - 0.70 V, 25 C
     - power and IR drop

Cells and nets take 5% OCV, early and late, and the SRAMs, whose view is
typical only, take 10%. Clock uncertainty is 30 ps for setup and 8 ps for
hold. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, must come within about 5% of the period before routing starts.
A partition closes hold with at least 10 ps of margin, because flat timing
reads hold inside a block a few picoseconds worse than the block alone. The
top repairs hold after routing with a margin of 10 ps, and sign-off and
flat timing must each show at least +5 ps of hold at FF in every mode. Its
thinnest paths are scan links between top registers, where a hold buffer
costs no functional setup. Release 1.1 repaired to 3 ps and read +3.7 ps
in sign-off and +2.3 ps flat, on the scan link from the arbiter's grant
register to the ledger's scan input.

At the top ports, in ``func`` and ``mbist``, the budgets are 380 ps in and
out on the core links, 475 ps on the router flit outputs, 430 ps on the
router credits and acknowledgment events, and 40% of the period on APB,
JTAG and the scan ports. In ``shift`` every port takes 40% of the 10 ns
shift period. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 5 fF. Port budgets count from the mean clock arrival at the
port registers: at the top these are the top's own registers, also for the
core links that run straight through to the partition pins, so the
partitions' offset (see Clock tree) comes out of those budgets.

The critical path is the reservation loop. In one 952 ps cycle the requests
leave the partition registers, cross up to about 200 um of the band, are
checked against both ports' credit state, and load two grants and the
counters. The arbiter keeps the shared free count and each escape VC's
reserve-plus-shared count as registers, so the loop is a compare with a
constant, the round-robin choice and a choice among precomputed next
values. It is designed and timed first.

Sizes and margins
-----------------

The plan estimated 64,000 cells per partition and 31,000 in the top, about
290,000 placed cells in all, with 38 SRAMs (nine per partition and two in
the ledger). A partition was to have about 11,700 flops and 8,450 um2 of
cells, and at 62% utilization a core of 87 by 203 um.

``STAGE_DEPTH`` sets most of a partition's size. Staging holds 9 channels
of up to 270 bits a flit. The specification accepts 1 to 5, but an adaptive
channel admits a packet only with room for all of it, so at 1 or 2 every
store and reply would take the escape channel. The RTL checks the range 3
to 5 at elaboration. The first synthesis, with room returned flit by flit,
gave these counts for the partition.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``STAGE_DEPTH``
     - Cells
     - Flops
     - Cell area (um2)
   * - 3
     - 29,030
     - 7,717
     - 4,267
   * - 4
     - 36,767
     - 9,457
     - 5,289
   * - 5
     - 42,800
     - 11,197
     - 6,192

Release 1.0 set 5, the value nearest the plan's 64,000 cells, and
synthesized to 45,706 cells and 11,437 flops. A probe of every channel over
the bench and a stress bench later showed that no store or reply channel
ever held more than three flits at that depth, so two slots of each of six
channels were never written. Release 1.1 returns a packet's room when its
header shifts out (see Staging and promotion), so three slots admit the
next packet as early as five did, and sets ``STAGE_DEPTH`` to 3 for stores
and replies while the acknowledgment channels keep five. The partition now
synthesizes to 34,042 cells and 8,353 flops, a little over half the plan,
and the outline is derived from the netlist at 62%, counting every plain
flop at the area of its scan twin. The core is then widened by whole sites
until the pin edge of the east SRAM column falls between two M5 tracks,
which gives 74.682 by 173.880 um. The SRAM column of 162 um fits that
height with room for halos.

The band must hold the ledger SRAMs upright (33.6 um tall plus halos), and
routing the top took it from 38 to 45.09 um (see Floorplan). Four
partitions, three channels of 12 um and a margin of about 3 um at each end
make 340.740 um, and the die of the routed top is 340.740 by 222.210 um
(ratio 1.53), within the 1.45 to 1.75 aspect range of the floorplan.

The SRAMs ask 50 ps of hold at every corner, against 35 to 41 ps of
clock-to-output from a scan flop at FF, so each SRAM input needs a few hold
buffers. The wrappers tie the write masks for whole-word writes, which
removes 64 inputs per macro from that count, and the cell estimate includes
the buffers.

The as-built sizes of run 5 of the release record (release 1.1) set
against the plan's estimates, with release 1.0's in brackets:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Estimate (cells)
     - Synthesized
     - Placed and routed
     - Cell area (um2)
   * - partition (``niu_part``), each of four
     - 64,000
     - 34,042 (45,706)
     - 43,113 (56,941)
     - 6,304 (8,406)
   * - top (``niu``), own cells
     - 31,000
     - 13,294 (13,935)
     - 21,475 (20,473)
     - 2,876 (2,807)
   * - whole unit
     - about 290,000
     - 149,462 (196,759)
     - 193,927 (248,237)
     - 28,091 (36,432)

Clock trees, hold and port buffers and scan take a partition from 34,042
to 43,113 cells (68.1% of its core), and the top from 13,294 to 21,475
(73.5%). The gates on the top's port data registers took 641 cells of
load enables out of its synthesized netlist, and its routing added 1,635
hold buffers against 817, so its routed cells grew against release 1.0's.
The unit has 38 SRAMs, as planned.

With about 34,000 synthesized cells a partition is well within what the
sign-off machine handles in one level on ASAP7 (about 110,000), and so is
the top.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition output comes straight from a register and every input goes
straight into a register, except ``inj_grant_*``, which drives the
head-flit select ahead of the flit output register. The budgets are
external delays at the partition pins, counted from the mean clock arrival,
and are derived from the top floorplan. An outer partition's north pins are
about 170 um of wire from the arbiter at the middle of the band, and up to
300 um from the ledger at its west end or the test logic at its east end.
The figures are those of the partition constraints and of the partition's
sign-off configuration, which agree and remain the reference if this table
differs. They apply in ``func`` and ``mbist``. In ``shift`` every port
takes 40% of the 10 ns period. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output carries 5 fF, as at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Ports
     - In (ns)
     - Out (ns)
     - Reason
   * - ``cl_*``
     - 0.430
     - 0.430
     - the top port budget plus 50 ps for the south strip's buffer and its
       short wire
   * - ``inj_req``
     -
     - 0.770
     - The partition keeps about 150 ps for clock to output and an output
       buffer, and the top gets the rest of the reservation loop.
   * - ``inj_grant_*``
     - 0.300
     -
     - The grant register and 170 um of buffered wire take about 250 ps.
       The partition keeps the rest for the channel decode and the
       head-flit select across the staging bits.
   * - ``inj_flit_*``
     -
     - 0.600
     - The top needs the wire, the port multiplexer and the port register's
       setup.
   * - ``ldg_fence_*``, ``cfg_*``, ``mbist_*``, ``rst_n``, ``part_id``
     - 0.476
     - 0.476
     - registered on both sides, half the period each
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 0.530
     - 0.530
     - the top's 40% of the period plus 150 ps of distribution to four
       partitions. ``scan_en`` and ``test_mode`` are held at 0 in these
       modes, so in effect the budget times only ``scan_in`` and
       ``scan_out``.

Verification
------------

The credit reservation with its escape channels and promotion (a pipeline
model, cycle by cycle) and the fence and ledger rules (a message model) are
model-checked in Murphi with ``make model``. The rules that they decided
are placed in the sections above. The models, their sizes and results are
described in the protocol models document (Protocol models). They leave
out, among others, replies, the second adaptive channel, class queues and
staging deeper than one packet, four partitions and two banks, the router
stalling in the pipeline model, core total saturation, ``LINK_ENABLE``,
MBIST, the replay and the 128-cycle sweep. The design is also slower than
the pipeline model at one place: an increment is counted in the bank
queue six edges after its grant instead of three, so the queue depth
above is counted for the design's own delay, and the fence hand-over
rests on the later marker and an RTL assertion (see Ledger and fences)
rather than on the model. The model's rule of promotion into
an empty escape channel becomes here room for the whole packet, reserved
at the drop, since a model channel holds one packet.

The protocol models name a directed testbench case for each hazard that
they found. None of these cases is in the testbench under its name yet,
and the design review says which runs cover which part.

The self-checking testbench is written from this document and the interface
definition. Its router model checks that every granted flit arrives and
that the free count is back to 32 on both ports when traffic drains.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - sustained full load, four cores mixing stores, replies and
       acknowledgments. Prints ``FIGURE router_flits_per_cycle`` over the
       steady-state window and gives the activity for power.
   * - ``hot_tile``
     - the workload with every store to one tile. Prints the same figure.
       The smaller of the two must be at least 2.
   * - ``one_core``
     - partial load, one core active
   * - ``idle``
     - no traffic, with APB polling. Once the unit has drained, the
       project's own run checks for 64 cycles that every clock gate enable
       (partition root, class and channel) and every SRAM port enable stays
       low, through a probe in the bench's clock-gate model, and that the
       probe is in as many gates as the table of section Clock gating counts.
       Sign-off's bench supplies its own model, so there the probe reports
       itself as not done.
   * - ``latency``
     - an idle store, with back-to-back beats and with gaps. Prints
       ``FIGURE idle_store_latency_cycles``, at most 8.
   * - ``reset``
     - each reset alone in mid-traffic, an access in the first cycle after
       each (a read of ``RUN`` after ``presetn``), late acknowledgments of the old epoch during and after the
       replay, packets waiting in gated channels, and a fence and a hashed
       store after the reset. Then the epoch cases: acknowledgments held
       across a lone ``presetn`` and an ``rst_n``, sixteen used epochs with
       an ``rst_n`` that cuts a replay, eight more cuts 30 to 65 cycles into
       the replay, ``presetn`` cutting the replay after 1 to 4 of its
       writes, ``PROMOTIONS`` read after a ``PROMO_LIMIT`` write and after
       each of the two writes that follow, APB accesses during the replay,
       and the reset procedure in operation (links closed, queues drained,
       then ``rst_n``). A bench
       monitor holds every header's epoch and the ``RUN`` spacing to the
       rules of Resets.
   * - ``promotion``
     - single packets per core at limit 1 with an exact ``PROMOTIONS``
       count, forced promotion with adaptive credits held and escape
       credits returned, then promotion under contention with the credit
       balance. Release 1.2's test patch (``eco/``) adds the restart:
       ``PROMO_LIMIT`` lowered while one partition's acknowledgments are
       promoted around the write, with adaptive credits held. A waiting
       acknowledgment in another partition then moves at once, and its
       header at the router port gives the applied edge ``w``. Every
       partition must count exactly the moves with ``d+1`` after ``w``,
       read in both windows, and the write is moved against the traffic
       until a move starts at ``w`` itself. Then a write of the value
       already held, and a lone ``presetn``, after which the counts carry on.
       Before the restart, with no shared credit left, lone packets and
       pairs of every class on every core check the edge at which each
       moved packet's escape request rises, with the escape channel empty
       and not empty at ``d``, from its header at the router port
   * - ``saturation``
     - one class promoted until ``PROMOTIONS`` reaches 65,535 and holds
       (with release 1.2's test patch, then a write of the limit already
       held, after which every partition reads 0 and counts again)
   * - ``fence``
     - fences under load with delayed acknowledgments, ledger counts read
       with acknowledgments held back, a fence whose partition goes idle
       before its answer, successive tile fences and fences between the
       beats of a store. No fence may complete before every earlier store
       of its core and scope is acknowledged.
   * - ``credit``
     - credit exhaustion, credits returned a few cycles apart, single-flit
       acknowledgments with varying spacing, an acknowledgment for a zero
       count, and queued stores leaving while a later store is open on the
       link
   * - ``mbist``
     - a power-up with ``tck`` stopped and the TAP in reset under traffic,
       which must not start a test, then ``IDCODE``, ``BYPASS`` and March
       C- through the TAP, and the ``rst_n`` that follows
   * - ``mbist_fault``
     - the memory test with a stuck bit forced into every SRAM model: every
       fail flag must rise, and clear again
   * - ``reset_run_write``
     - ``rst_n`` of 16 and of 40 cycles while the replay's ``RUN`` write
       crosses, at four points: the request raised but not yet taken by the
       bridge, taken and broadcast but not yet applied, just written into
       the partitions' copies, and written with the readies out for one
       cycle. The links must stay closed until a new replay sends ``RUN`` at
       least one ``RUN`` spacing after the cut one, with ``EPOCH`` advanced
       by one, ``RUN`` and the replayed registers in every partition, and
       the stores and replies that follow must carry the new epoch and be
       acknowledged in it.

The cuts of ``reset_run_write`` are placed from the ports alone. An uncut
replay whose ``rst_n`` ends at a given phase of ``clk`` against ``pclk`` (they
return to the same phase every 625 ``clk`` cycles) opens the links a fixed
number of edges later, which the run measures twice and requires to agree.
A replay released at that phase sends its ``RUN`` request six edges before
that opening (see Configuration and status), and the cut falls one to four
edges after the request. Only the last point shows at the ports, as readies
that are up for one cycle. Sign-off takes at most twelve runs from the design
description, so there this run is an extra bench, which counts for coverage
and mutants but not at a release.

Open points
-----------

* A lone ``presetn`` within the synchronizer's delay of an ``rst_n`` edge
  (about 3 ``pclk`` cycles) can be taken for a power-up and return
  ``EPOCH`` to 0. The integration rules keep a lone ``presetn`` at least 8
  ``pclk`` cycles clear of both edges of ``rst_n``, and treat both resets
  closer than that as a power-up of the block. A hardware fix would need a
  power-on reset port of its own.
* SRAM power uses the specification's estimates (4 mW for a 128x64 and
  2 mW for a 64x64 accessed every cycle, 0.2 mW deselected) scaled by the
  access rates of the workload, because the SRAMs have a typical view only.
* The falling-edge flop on chain 35 is not stated to the pattern generator
  by any file of the project yet.
