Protocol models
===============

The credit reservation, promotion, ledger and fence rules are checked in two
Murphi models under ``model/``. The message model (``credit_msgs.m``) treats
every handshake as a message and lets them arrive in any order, so it finds
rules that hold only for a lucky order. The pipeline model (``pipeline.m``)
advances the arbiter, the partitions' request and flit registers, the router
credits and one ledger bank by whole clock edges, so it finds the races that
come from registers. Both run with ``make model`` (outside CI), which calls
``model/Makefile``: every model size is generated from the model by setting
its constants, translated by rumur, compiled with ``cc -O2 -mcx16`` and run
on two threads with a limit of 300 s. A run passes only when the verifier
finishes with no error and a nonzero state count. A time-out, a missing tool
or a run with no start state fails.

What both models check
----------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - The router buffer of a port never holds more than its size. Per port,
       the free count plus the flits granted and not yet in the buffer, the
       flits in the buffer and the credits on their way equals the buffer
       size. Each escape counter equals the flits of its VC that are granted
       and not yet freed. The free count never falls below the sum of the
       unused escape reserves. No credit is returned beyond the buffer size.
   * - Data
     - The ledger count of a core, plus the increments and minus the
       decrements still queued or in the pipeline, equals the stores whose
       header has left and whose acknowledgment has not arrived. The core
       total never reads lower than that. No acknowledgment meets a zero
       count. A fence is answered only when every store that the core issued
       before it has been acknowledged.
   * - Order
     - A grant always finds its packet staged. The flits of a packet arrive
       on one port in consecutive cycles, head first, and no two packets
       interleave on a port (pipeline model).
   * - Deadlock
     - Message model: no state is without a successor except a drained one
       (every channel empty, every credit back, no fence or event pending),
       and from every state the escape channels can empty. Pipeline model: the
       router frees one flit a cycle, and with no acknowledgment due, held
       work that moves nothing for 6 cycles is an error.

A message that a state does not expect stops the run. Examples are a grant
for an empty channel, a drop answer for a channel that did not drop, a marker
with no fence and a fence answer with no fence passed.

Message model
-------------

Each partition has per class one escape and one adaptive channel, each
holding one packet. A core offers stores, acknowledgment packets and fences
from a small budget. A packet goes to the adaptive channel when it is empty,
else to the escape channel. The arbiter sees a raised request at once, but a
dropped request only through a message, and it answers a drop that it has not
already granted with a drop answer. A partition that dropped an adaptive
request therefore receives exactly one of a grant (the packet is sent as
granted) or a drop answer (the packet moves to escape). A granted packet
enters the router buffer as a whole, and its channel is free again at
once. Since release 1.1 the RTL's channels also return a packet's room
whole, when its header shifts out two edges after the grant, so the model's
one packet a channel stands for the three slots of a store or reply
channel; it leaves out those two edges and the acknowledgment channels'
five slots. The router frees flits of any VC in any
order. In the credit runs a second start state has a router that never frees
the adaptive VCs, which stands for a congested mesh in which only
dimension-order routes move. Delivery of a store and its acknowledgment are
one step. The bank queue, the ledger entry
and the core total follow the architecture, with the read-modify-write done
in one step. A reset clears the partitions, the arbiter, both router buffers,
the counters, the queue, the ledger and the fences, advances the epoch and
holds the readies low until the sweep is done. Messages already in the mesh
survive it and carry the epoch of their store.

.. list-table:: Message model sizes (store class plus acknowledgments)
   :header-rows: 1

   * - Run
     - Partitions
     - Port buffer
     - Traffic per core
     - Resets
     - States
     - Time
   * - ``credit_msgs-credits``
     - 2, one port
     - 9 (two escape reserves of 3, one shared packet)
     - 1 store, 1 acknowledgment packet
     - 0
     - 285,376
     - 17 s
   * - ``credit_msgs-tight``
     - 2, one port
     - 7 (shared pool smaller than a store)
     - 1 store, 1 acknowledgment packet
     - 0
     - 62,694
     - 4 s
   * - ``credit_msgs-ledger``
     - 2, one port
     - 9, packets freed whole
     - 2 stores, 1 fence
     - 0
     - 988,571
     - 59 s
   * - ``credit_msgs-epoch``
     - 1, one port
     - 9, packets freed whole
     - 3 stores, 2 fences
     - 3
     - 82,142
     - 3 s

Packets are the real 3 flits (store) and 1 flit (acknowledgment), the escape
reserve is the real 3 flits for both classes, and the buffer is cut from 32 to
9 so that only one adaptive store fits beside the reserves. The epoch has its
real 4 bits and starts at 15, so the first reset wraps it.

Pipeline model
--------------

The pipeline model has two partitions and two ports. Each partition has a
store escape VC, a store adaptive VC and an acknowledgment escape VC, each
holding one packet. At every edge the model takes the inputs of the cycle
(core arrivals, promotion timer expiry, router credit, acknowledgment event,
arbiter choice) and loads every register from the values before the edge.

.. list-table:: Pipeline timing in the model
   :header-rows: 1

   * - Register
     - Loaded at edge
   * - Grant register (top)
     - ``g``, from requests loaded at ``g-1`` and counters with the credit
       registered at ``g-1``
   * - Partition staging after the grant
     - ``g+1``
   * - ``inj_req`` of the granted VC
     - ``g+1`` still 1 (from the staging before ``g+1``), correct from ``g+2``
   * - Arbiter mask of that VC
     - set at ``g``, ignores the requests read at ``g+1`` and ``g+2``
   * - Partition flit register
     - ``g+1`` to ``g+L``
   * - Port register (router sees the flit)
     - ``g+2`` to ``g+L+1``
   * - Bank queue increment of a store header
     - ``g+3``
   * - Router credit, pin register, counter
     - freed at ``c``, pin register at ``c+1``, counter at ``c+2``
   * - Promotion: request dropped, packet moved
     - ``d``, ``d+1`` unless a grant for that VC was loaded at ``d``
   * - Bank read, read data register, modify and write
     - ``e``, ``e+1``, ``e+2``
   * - Fence to the ledger, marker in the queue
     - the fence passes at the edge after the last store flit has left the
       flit register, ``ldg_fence_valid`` rises one edge later, the marker
       enters the queue one edge after that (``g+L+2`` to ``g+L+4``)

The arbiter chooses freely among eligible requests but is work conserving: a
port stays idle only when nothing else could be granted on it. A port is
granted again at ``g+L`` and a partition likewise. Store grants pause while the
queue level before the edge is at the pause level or above. The router frees
one flit a cycle per port, of any VC that holds one, so credits come back at
the highest rate and only the order varies. Acknowledgments arrive at any time
after the store's tail reached the router. The ledger bank holds one word, with
the counts of both cores, so that every back-to-back event needs forwarding.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Run
     - Traffic per core
     - Queue depth, pause level
     - States
     - Time
   * - ``pipeline-arbiter``
     - 1 store, 1 acknowledgment packet
     - 8, 4
     - 914,273
     - 32 s
   * - ``pipeline-ledger``
     - 1 store, 1 fence (core-wide or tile)
     - 4, 2
     - 437,605
     - 13 s

Results
-------

Every run above finishes with no error. The state counts and times are the
verifier's own lines from one ``make -C model`` on two threads from a clean
build folder. The times leave out translation and compilation (about 20 s a
model), and the whole target took 5 min 54 s. Every protection
was then removed in turn by its constant, and the run stops on the error
shown. The sizes are those of the credit run, except the escape reserve (tight
run), the escape hold (ledger run), the epoch (epoch run), and the forwarding
and marker hazards (pipeline ledger run). These hazard runs are part of ``make model`` and fail when
their error is not found. The one hazard that is not found stands apart as
``make -C model pending``, which fails.

.. list-table:: Hazards
   :header-rows: 1

   * - Protection removed (run)
     - Error found
     - Directed testbench case
   * - Grant mask (``pipeline-no_grant_mask``)
     - grant for an empty channel
     - ``credit_stale_ack_regrant``
   * - Promotion waits one cycle for a grant (``pipeline-no_promotion_wait``,
       ``credit_msgs-no_promotion_wait``)
     - grant for an empty channel
     - ``promotion_grant_same_cycle``
   * - Adaptive request held low at ``d+1`` (``pipeline-no_drop_hold``)
     - grant for an empty channel
     - ``promotion_request_after_move``
   * - Escape channel held during promotion (``credit_msgs-no_escape_hold``)
     - promotion into an occupied escape channel
     - ``promotion_escape_load_race``
   * - Escape reserve (``credit_msgs-no_escape_reserve``)
     - deadlock
     - ``escape_reserve_adaptive_blocked``
   * - Epoch wider than one bit (``credit_msgs-epoch_one_bit``)
     - acknowledgment of an earlier reset accepted
     - ``reset_epoch_two_resets_late_ack``
   * - Forwarding from both earlier writes (``pipeline-forward_one``)
     - ledger matches the outstanding stores
     - ``ledger_forward_gap_one``
   * - Marker admitted only below the pause level
       (``pipeline-marker_above_pause``)
     - not found, see below (``make -C model pending``)
     - ``fence_marker_at_pause_level``

Counterexamples
~~~~~~~~~~~~~~~

Stale request granted twice. Partition 1 stages one acknowledgment. Port 1
grants it at edge ``g``, and with no mask grants it again at ``g+1`` and
``g+2`` from the requests loaded at ``g`` and ``g+1``. At ``g+2`` the partition
finds a grant for an empty channel, and two credits of port 1 are never
returned. The test: one acknowledgment from one core with the router
returning credits at once, then a second acknowledgment from the same core
one cycle after the first grant. The bench checks that exactly two flits
reach the port and that ``PORT_FREE`` is back to 32 when the traffic drains.

Promotion racing a grant. Partition 0 stages a store on its adaptive VC. The
timer expires at edge ``d``, the packet moves to escape at ``d`` and the grant
loaded at ``d`` (decided from the request loaded at ``d-1``) finds the adaptive
channel empty. The message model shows the same with the grant in flight when
the request is dropped. The test: ``PROMO_LIMIT`` at 1, the router withholding
credits until the timer of a staged adaptive store has run out, then
releasing them so that the grant and the drop meet in one cycle. The bench
checks that the packet is sent exactly once, on the VC of its grant, and that
``PROMOTIONS`` does not count it.

Request raised again after the move. Partition 0's adaptive store is dropped
at ``d`` and moved at ``d+1``, but the request register loaded at ``d+1`` copies
the staging from before the move and reads 1. Port 0 grants the adaptive VC
at ``d+2`` and the partition finds it empty at ``d+3``. The test: the same
stimulus as the previous case with no credit shortage after the move, so that
the arbiter is free to grant in the two cycles after it. The bench checks that
the packet is sent once, on the escape VC, and that ``PORT_FREE`` returns to
32.

Promotion into a loaded escape channel. A core's first store waits on the
adaptive channel and its request is dropped. Before the drop answer, the
core's second store is loaded into the empty escape channel, and the
promotion then has nowhere to go. The test: two stores from one core, the
first held past ``PROMO_LIMIT`` on an adaptive VC while the second is still in
the class queue, with the escape VC empty. Both must arrive, the first on the
escape VC.

Escape starvation without the reserve. Adaptive VCs never drain. Partition
0's adaptive store (3 flits) and both acknowledgment packets (1 flit each)
take 5 of 7 buffer entries. Partition 1's store is promoted to escape and
needs 3, but only 2 are free, and nothing else can move. The test: the router
model stops freeing the adaptive VCs of one port while the cores send stores
and acknowledgments, and the bench checks that every packet on an escape VC
still arrives and that promoted packets reach the router.

Epoch reuse. With a one-bit epoch, a store leaves at epoch 1. Two resets
follow, the epoch returns to 1, and the first store's late acknowledgment is
accepted against the new count. With 4 bits the same acknowledgment is
discarded. The test: a store to a tile whose acknowledgment the mesh model
holds, two ``rst_n`` pulses, then a new store to the same tile and core, then
the held acknowledgment (``ack_epoch`` equal to the epoch of two resets
before), then a tile fence. ``LEDGER_COUNT`` must read 1 and the fence must
not complete until the new store is acknowledged.

Forwarding from the adjacent write only. An increment of core 0 is popped at
edge ``e`` and one of core 1 at ``e+2``. The second reads the word before the
first write lands (at ``e+2``) and with only adjacent forwarding writes back
core 0's old count. The test: two stores from two cores of one bank, to one
tile pair in one word, whose headers leave the ports two cycles apart with an
empty queue, then ``LEDGER_COUNT`` of both.

Marker above the pause level. No counterexample. With one store per core
the queue never holds more than 3 events when a marker arrives, so removing
the rule does not overflow a queue of 4 at a pause level of 2. Runs with a
pause level of 1 overflow a depth of 2 with or without the rule (an increment
and an acknowledgment arriving in one edge) and pass at a depth of 3 with or
without it. Runs with two stores per core ran past the time limit. Counting by
hand gives the same answer for the real bank (rule 7): the markers of a bank
are at most two, one per core, whatever the level, so the rule does not change
the depth that the queue needs. The directed case stands without a model
counterexample: fences from both cores of one bank arriving while stores of
both ports and a stream of acknowledgments hold the queue at the pause level.
The bench checks that no acknowledgment event is lost and that both fences
complete.

Each case above is a directed check inside one run of the project
testbench, and its name appears as a comment at that check. The bench
cannot see the arbiter's grants or the bank queue, so it judges each case
by what leaves the unit: the router model fails on a packet that it does
not expect (a packet sent twice included) or on a VC of another class, and
the scoreboard fails a fence answered while a store in its scope is still
unacknowledged.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - ``credit_stale_ack_regrant``
     - ``test=credit``
     - 48 single acknowledgments with spacing 0 to 6 cycles, then eight
       pairs from one core with the second 0 to 7 cycles behind the first
       and credits returned at once. Each pair gives exactly two flits, and
       ``PORT_FREE`` reads 32 on both ports after every pair.
   * - ``promotion_grant_same_cycle``
     - ``test=promotion``
     - ``PROMO_LIMIT`` 1 under contention from all cores with credits
       returned after 2 to 12 cycles, then 0 to 3. Every packet arrives
       once on a VC of its class, no partition's ``PROMOTIONS`` exceeds its
       packets on escape VCs, and ``PORT_FREE`` reads 32 after the drain.
   * - ``promotion_request_after_move``
     - ``test=promotion``
     - 60 rounds of one packet per core at limit 1 with credits returned
       after 1 to 6 cycles. Every packet arrives once, ``PROMOTIONS`` of each
       partition equals its packets on escape VCs, and ``PORT_FREE`` reads 32
       at the end of the run.
   * - ``promotion_escape_load_race``
     - ``test=promotion``
     - With adaptive credits held at limit 1, 12 rounds of two or three
       stores per core back to back. All 30 stores of every core arrive, all
       on the escape VC, and no flit uses an adaptive VC.
   * - ``escape_reserve_adaptive_blocked``
     - ``test=promotion``
     - Forced promotion: both router models stop returning adaptive
       credits while every core sends stores, replies and acknowledgments.
       Every packet arrives within 3,000 cycles and none on an adaptive VC.
   * - ``reset_epoch_two_resets_late_ack``
     - ``test=reset``
     - A store of core 0 whose acknowledgment is held, two ``rst_n``, a new
       store to the same tile, then the held acknowledgment with the epoch
       of two resets back. ``LEDGER_COUNT`` and ``CORE_TOTAL[0]`` read 1, the
       tile fence is still pending 200 cycles later and is answered once the
       new store's acknowledgment arrives, and the error bit stays clear.
   * - ``ledger_forward_gap_one``
     - ``test=fence``
     - With acknowledgments held, 12 pairs of stores from cores 0 and 1 to
       one ledger word (same tile and neighbouring tile), the second 0 to 5
       cycles behind the first. ``LEDGER_COUNT`` of both entries matches the
       reference after every pair.
   * - ``fence_marker_at_pause_level``
     - ``test=fence``
     - Cores 0 and 1 store at their highest rate to four tiles while
       acknowledgments return after 2 to 8 cycles, and fence one of those
       tiles every 40 cycles. Every fence is answered after its stores, and
       the ledger counts and core totals read 0 after the drain, so no
       acknowledgment event was lost.

The queue level of ``fence_marker_at_pause_level`` cannot be read from the
pins. That the bank queue reaches its pause level rests on the event rate
(two ports of increments and a decrement a cycle against one pop a cycle),
not on an observation. The model counterexample of
``escape_reserve_adaptive_blocked`` blocks one port, and the bench blocks
both.

Rules decided for the specification
-----------------------------------

1. Mask. The top ignores ``inj_req[v]`` of a partition for the two decisions
   after it granted that VC (edges ``g+1`` and ``g+2``), for every class.
2. Promotion request. After the drop at edge ``d``, ``inj_req`` of that
   adaptive VC reads 0 at ``d`` and ``d+1``. Without the second cycle the
   request loaded at ``d+1`` (from the staging before the move) would be
   granted for an empty channel. The moved packet's escape request follows
   the rule of every staged header: at ``d+1`` when the escape channel was
   empty at ``d``, else one edge after the last flit ahead of it leaves
   (the specification, section Staging and promotion, gives the edges by
   class; the rule read ``d+2`` until release 2.0).
3. Promotion timing. The timer fires only when the escape channel of its
   class is empty and no packet is loaded into it at the same edge. From the
   drop until the move, the class queue does not load that escape channel.
4. A grant loaded at ``d`` for a dropped VC is honoured. The packet is sent
   as granted, not moved, and not counted as a promotion.
5. Reserve. Every escape VC keeps 3 flits, acknowledgments included, and
   the rule of the interface is checked on the counters after the credit
   registered at the previous edge has been added.
6. Queue order within one edge: port 0 increment, port 1 increment,
   acknowledgment decrement, fence markers last.
7. Queue depth. Store grants and marker admission read the queue level
   from before the edge. A port takes a new store grant at most every 3
   edges, and an increment arrives 3 edges after its grant. With the pause
   level at ``P`` the level is at most ``P - 1`` before the edge at which it
   reaches ``P``. At that edge it can take two increments and two markers,
   and later two more increments of grants already made, while each
   acknowledgment is cancelled by a pop. The bank queue must therefore hold
   ``P + 5`` events, or 7 for ``P = 1``, where the queue can be empty at the
   crossing edge and nothing is popped. This count is by hand, since the
   model's traffic does not reach it.
8. Fence hand-over. ``ldg_fence_valid`` rises no earlier than the edge
   after the last store flit of the core has left the flit register, and the
   marker enters the queue one edge after ``ldg_fence_valid``, so every
   earlier increment (at ``g+3``) is ahead of it.
9. Marker reading a nonzero count arms the core's fence, and the decrement
   that writes zero to that entry answers it. No store of the core is
   granted while the fence is pending, so the entry only falls.
10. Core-wide fence: answered when the total from before the edge is zero.
11. Read-modify-write. A read in the same edge as a write to its word returns
    the old word. The modify stage takes the whole word from the write of the
    previous edge when that write was to the same word, else from the write
    two edges back, else from the read data.
12. Epoch. An acknowledgment is accepted only with the current epoch and
    outside the sweep. A fence covers the stores accepted since the last
    ``rst_n``. The 4-bit epoch is safe only if every acknowledgment arrives
    before the 16th ``rst_n`` after its store (the 16th brings its epoch
    back), which the integration notes must require of the mesh.
13. Bank queue rate. Acknowledgment events cannot be held off, and the
    message model lets an event wait for room. The rate argument (one
    decrement and one pop a cycle) is the pipeline model's.

What the models leave out
-------------------------

* Replies (they take the same path as stores without the ledger), the
  second adaptive channel of each class and its alternation, the class
  queues and staging deeper than one packet.
* Four partitions, 256 tiles and two banks. The bank model has one word that
  holds both cores, which is the worst case for forwarding but never checks
  that two different words are kept apart.
* The message model runs one port, and its router takes a granted packet
  whole. In the ledger and epoch runs the router frees whole packets.
* The pipeline model's router never stalls, so it does not check credit
  exhaustion in cycles (the message model does). Its promotion timer expires
  at any cycle rather than after ``PROMO_LIMIT``.
* The message model creates the store in the mesh as soon as it enters the
  router buffer, even when the router would later drop it at a reset. This
  only adds behaviour.
* Core total saturation, ``LINK_ENABLE``, MBIST, the configuration replay and
  the 128-cycle sweep (the sweep is one step).
* Runs with two stores per core and two ports in the pipeline model, and two
  partitions with resets in the message model, ran past 5 minutes (over 10
  and 6 million states) and were cut to the sizes above.

Open points
-----------

* The marker rule has no counterexample at these sizes (see above), and the
  count of rule 7 says that it does not change the depth. A model with two
  stores per core and both ports needs more than 5 minutes as written.
* The queue depth of rule 7 is counted by hand. The pipeline model checks
  only its small traffic, with a depth of 4 at a pause level of 2.
* The message model's check that the escape channels can always empty is a
  reachability check (some path empties them), not a check that every path
  does.
