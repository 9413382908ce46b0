Delgany-NIU interface
=====================

This document gives everything that can be seen at the ports of ``niu`` and
``niu_part`` and in the APB and TAP registers. The testbench is written from
it. Sizes are in bits unless stated, and every bus is little-endian
(bit 0 is the least significant).

Conventions
-----------

Every flit is 256 bits. Classes are numbered 0 (store), 1 (reply) and
2 (acknowledgment). Channels are numbered 0 (escape, dimension-order route),
1 and 2 (adaptive). A virtual channel (VC) is ``3 * class + channel``, so VCs
0, 3 and 6 are the escape VCs. A store or reply packet is three flits (header
and two data flits), and an acknowledgment packet is one flit.

All ``clk``-domain ports are sampled and driven on the rising edge of ``clk``.
A handshake transfers on an edge where both valid and ready are high.

Core link
---------

Each core ``i`` (0 to 3) has a core link ``cl<i>_*`` at the top, which is the
partition's ``cl_*``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cl_valid``
     - in
     - 1
     - A beat is offered.
   * - ``cl_kind``
     - in
     - 2
     - Class of the beat's packet (0 store, 1 reply, 2 acknowledgment; 3 is
       not used and is never accepted).
   * - ``cl_last``
     - in
     - 1
     - Last beat of the packet (the third beat of a store or reply, the only
       beat of an acknowledgment).
   * - ``cl_data``
     - in
     - 256
     - Beat data.
   * - ``cl_ready``
     - out
     - 3
     - One ready per class. A beat transfers when ``cl_valid`` and
       ``cl_ready[cl_kind]`` are both high.
   * - ``cl_fence_valid``
     - in
     - 1
     - A fence is offered.
   * - ``cl_fence_all``
     - in
     - 1
     - The fence covers every destination tile (core-wide fence).
   * - ``cl_fence_tile``
     - in
     - 8
     - Destination tile of a tile-scoped fence.
   * - ``cl_fence_ready``
     - out
     - 1
     - The fence transfers when ``cl_fence_valid`` and ``cl_fence_ready`` are
       high.
   * - ``cl_fence_done``
     - out
     - 1
     - One-cycle pulse: the pending fence is complete.

Link rules:

* ``cl_ready[c]`` high at the first beat of a packet promises room for the
  whole packet. Once the first beat is accepted, ``cl_ready[c]`` stays high
  until the last beat is accepted, so the NIU never stalls a packet between
  its beats. The core may leave idle cycles between beats.
* The beats of one packet are consecutive transfers on the link. A core never
  starts a packet of another class before the last beat of the current one.
* The reset reaches the link through registers (see the specification,
  section Resets). ``cl_ready`` and ``cl_fence_ready`` are therefore still
  loaded as in operation at the first two ``clk`` edges after ``rst_n`` is
  asserted, and are low from the third. Counted from the ``rst_n`` input of
  ``niu_part``, they are low from the second edge. A beat or fence that
  transfers before they fall is dropped with the rest of the partition's
  state. The readies stay low until the configuration replay and the
  ledger sweep are done (``RUN``).
  Closing a link with ``LINK_ENABLE`` takes effect at the next packet
  boundary: a packet already started keeps its ready to its last beat.
* ``cl_ready[0]`` (stores) is low while a fence of that core is pending.
* One fence per core can be pending. ``cl_fence_ready`` is high when no fence
  is pending and the link is open. The fence is ordered behind every store
  beat accepted before it. A store whose first beat transfers at the same
  edge as the fence is ordered ahead of it, and a fence accepted between the
  beats of a store is ordered behind that store. ``cl_fence_done`` pulses
  once for each accepted fence.

Header beat (first beat of every packet):

.. list-table::
   :header-rows: 1

   * - Bits
     - Store
     - Reply
     - Acknowledgment
   * - ``[39:0]``
     - line address (hashed to the destination tile)
     - line address
     - line address of the acknowledged store (bits ``[31:0]`` are carried)
   * - ``[47:40]``
     - ignored
     - destination tile
     - destination tile (the tile that sent the store)
   * - ``[49:48]``
     - ignored
     - ignored
     - target core (the core that sent the store)
   * - ``[53:50]``
     - ignored
     - ignored
     - echoed epoch (the epoch field of the store's header)
   * - ``[71:54]``
     - ignored
     - ignored
     - ignored
   * - ``[255:72]``
     - payload, carried to the header flit
     - payload, carried to the header flit
     - ignored

Data beats (second and third beat of a store or reply) are carried unchanged
as the data flits.

Network flits
-------------

The header flit of every packet:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - destination tile. Store: the address hash. Reply and acknowledgment:
       from the header beat.
   * - ``[15:8]``
     - source tile (``TILE_ID``)
   * - ``[17:16]``
     - source core (the partition's ``part_id``)
   * - ``[19:18]``
     - class
   * - ``[21:20]``
     - channel (rewritten to 0 by promotion)
   * - ``[22]``
     - route kind: 0 dimension-order, 1 adaptive (rewritten to 0 by promotion)
   * - ``[23]``
     - 0
   * - ``[27:24]``
     - epoch. Store and reply: the current ``EPOCH``. Acknowledgment: the
       echoed epoch from the header beat.
   * - ``[29:28]``
     - target core (acknowledgment), else 0
   * - ``[31:30]``
     - 0
   * - ``[71:32]``
     - line address (acknowledgment: bits ``[31:0]`` of it in ``[63:32]``,
       and ``[71:64]`` is 0)
   * - ``[255:72]``
     - store and reply: header beat ``[255:72]``; acknowledgment: 0

The hash: destination tile bit ``k`` (0 to 7) is the parity (XOR reduction)
of ``line_address & HASH_MASK[k]``, with 40-bit masks.

Partition injection interface (``niu_part`` only)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``inj_req``
     - out
     - 9
     - Bit ``v`` requests a grant for the head packet of VC ``v``. Registered.
   * - ``inj_grant_valid``
     - in
     - 1
     - A grant, registered in the top.
   * - ``inj_grant_chan``
     - in
     - 4
     - The VC that is granted.
   * - ``inj_grant_port``
     - in
     - 1
     - The router port that the packet will use (counted in the partition's
       flit counters).
   * - ``inj_flit_valid``, ``inj_flit_vc``, ``inj_flit_head``,
       ``inj_flit_tail``, ``inj_flit_data``
     - out
     - 1, 4, 1, 1, 256
     - The partition's flit bus, from a register. VC is the VC of the flit
       (after promotion, the escape VC).

Rules:

* A grant in cycle ``g`` (grant registers loaded at edge ``g``) is answered by
  the packet's flits on the flit bus at edges ``g+1`` to ``g+L``, one a cycle,
  back to back (``L`` is 3 for classes 0 and 1, 1 for class 2).
* The top grants a partition at most once a cycle, and never while that
  partition is still streaming: after a grant of ``L`` flits at edge ``g`` the
  next grant to the same partition is at edge ``g+L`` or later.
* The request is registered, so ``inj_req[v]`` loaded at edge ``g`` may
  still show the packet granted at ``g``. From ``g+1`` it no longer does.
  The top ignores ``inj_req[v]`` of that partition loaded at ``g`` and
  ``g+1``.
* A request is raised only when the head packet's header is staged and the
  rest of the packet is inside the partition, so the data flits never miss
  their cycle.
* Promotion: when an adaptive head packet has waited ``PROMO_LIMIT`` cycles
  with its request up and no grant, the partition drops that request (edge
  ``d``). If no grant for that VC is loaded at ``d``, the packet moves to the
  escape channel of its class from edge ``d+1``, with channel and route kind
  rewritten to 0, and ``PROMOTIONS`` counts it. If a grant is loaded at
  ``d``, the packet is sent as granted, is not moved and is not counted.
* After the drop at edge ``d``, ``inj_req`` of that adaptive VC reads 0 at
  ``d`` and also at ``d+1``, and stays 0 while the packet moves. The moved
  packet's escape request reads 1 from ``d+1`` if the escape channel is
  empty after edge ``d``. Otherwise it reads 1 from one edge after the last
  flit ahead of it shifts out. For a store or reply that is ``d+2``. For an
  acknowledgment it is ``d+2`` when the last acknowledgment ahead of it had
  its grant loaded at ``d-1``, and else three edges after that grant.
* The promotion fires only when the escape channel of the class has room for
  the whole packet and nothing is loaded into it at that edge. The room is
  reserved at the drop, and the class queue does not load that escape
  channel until the move has ended. Until the promotion can fire, the
  adaptive request stays up.

Top router ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rt<j>_flit_valid``
     - out
     - 1
     - A flit on port ``j`` (0 or 1), from the port register
   * - ``rt<j>_flit_vc``
     - out
     - 4
     - Its VC (0 to 8)
   * - ``rt<j>_flit_head``, ``rt<j>_flit_tail``
     - out
     - 1, 1
     - First and last flit of the packet (both high for an acknowledgment)
   * - ``rt<j>_flit_data``
     - out
     - 256
     - The flit
   * - ``rt<j>_credit_valid``
     - in
     - 1
     - One flit buffer of VC ``rt<j>_credit_vc`` is free again
   * - ``rt<j>_credit_vc``
     - in
     - 4
     - Its VC

Each router injection port has a shared buffer of 32 flits. After ``rst_n``
the NIU assumes all 32 are free. The router returns at most one credit a cycle
per port. The flits of one packet are sent on one port in consecutive cycles,
and the packets of one port never interleave.

Credit reservation, per port: ``F`` is the free count, ``E[c]`` the flits
held on the escape VC of class ``c``, and ``U[c] = max(0, 3 - E[c])`` that
VC's unused reserve. The shared free count is ``S = F - U[0] - U[1] - U[2]``.
A packet of ``L`` flits is granted on an adaptive VC only if ``S >= L``, and
on the escape VC of class ``c`` only if ``U[c] + S >= L``.

Acknowledgment events
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ack_valid``
     - in
     - 1
     - A store of this tile has been acknowledged (at most one a cycle)
   * - ``ack_tile``
     - in
     - 8
     - The tile that the store went to
   * - ``ack_core``
     - in
     - 2
     - The core that sent the store
   * - ``ack_epoch``
     - in
     - 4
     - The epoch that the store's header carried

An event whose epoch differs from the ledger's ``clk``-domain copy of
``EPOCH`` is discarded. Events are also discarded from the assertion of
``rst_n`` until the ledger sweep and the configuration replay are done.

Partition fence, configuration and memory test ports
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldg_fence_valid``
     - out
     - 1
     - A fence whose stores have all left the partition; held until done
   * - ``ldg_fence_all``, ``ldg_fence_tile``
     - out
     - 1, 8
     - Its scope
   * - ``ldg_fence_done``
     - in
     - 1
     - One-cycle pulse: the fence is answered
   * - ``cfg_wr_valid``, ``cfg_wr_addr``, ``cfg_wr_data``
     - in
     - 1, 6, 32
     - Broadcast write of configuration register ``cfg_wr_addr``
   * - ``cfg_rd_addr``
     - in
     - 6
     - Register to read
   * - ``cfg_rd_data``
     - out
     - 32
     - Its value, two cycles after ``cfg_rd_addr`` is applied
   * - ``mbist_active``
     - in
     - 1
     - Memory test running: the SRAMs are driven from ``mbist_*``
   * - ``mbist_write``, ``mbist_read``
     - in
     - 1, 1
     - Write or read every SRAM at ``mbist_addr``
   * - ``mbist_addr``
     - in
     - 7
     - Word address (the 64-word SRAM takes no access while bit 6 is set)
   * - ``mbist_data``
     - in
     - 1
     - Background bit, written to every bit of the word, and expected back
       from a read
   * - ``mbist_clear``
     - in
     - 1
     - Clears the fail flags. The clear takes priority over a failing
       compare in the same cycle.
   * - ``mbist_fail``
     - out
     - 9
     - Sticky fail flag per SRAM: bits 0 to 3 the store queue, 4 to 7 the
       reply queue, 8 the acknowledgment queue
   * - ``part_id``
     - in
     - 2
     - The partition's core number, tied at the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan. ``scan_out`` is driven by the chains, which are inserted after
       synthesis; in the RTL it is 0.

Each SRAM wrapper compares a read's data with the expected background one
cycle after the read, and sets its fail flag on any difference.

Configuration registers
-----------------------

The configuration registers are written through APB and broadcast on
``cfg_wr_*`` to the partitions and the top's own units. Word index is
``paddr[7:2]``, so register ``n`` is at APB address ``4 * n``.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``TILE_ID``
     - ``[7:0]``
     - 0
     - This tile's number, the source tile of every header
   * - 0x01
     - ``LINK_ENABLE``
     - ``[3:0]``
     - 0xF
     - Bit ``i`` opens core link ``i``. A closed link has every ready low,
       and its queues drain as usual.
   * - 0x02
     - ``PROMO_LIMIT``
     - ``[7:0]``
     - 16
     - Cycles that an adaptive head packet waits before promotion. A value
       of 0 acts as 1. Every write, of any value, restarts ``PROMOTIONS``
       in every partition (release 1.2).
   * - 0x03
     - ``EPOCH``
     - ``[3:0]``
     - 0
     - Reset epoch. Read-only on APB. Advanced by one at the assertion of
       ``rst_n`` if the replay has issued a ``RUN`` write since the last
       advance. Kept through a lone ``presetn``; 0 after power-up.
   * - 0x04
     - ``RUN``
     - ``[0]``
     - 0
     - Written to 1 by the configuration bridge as the last step of the
       replay, at least 512 ``pclk`` cycles after the previous ``RUN``
       write (a lone ``presetn`` between them included), and taken only
       once ``EPOCH`` has been written since the reset and the ledger sweep
       is done. Read-only on APB. A read gives the ``clk`` domain's
       ``RUN`` through a synchronizer, which a lone ``presetn`` does not
       change.
   * - 0x10 + 2k
     - ``HASH_MASK_LO[k]``
     - ``[31:0]``
     - 0
     - Bits ``[31:0]`` of hash mask ``k`` (k = 0 to 7)
   * - 0x11 + 2k
     - ``HASH_MASK_HI[k]``
     - ``[7:0]``
     - 0
     - Bits ``[39:32]`` of hash mask ``k``

Partition status, read on ``cfg_rd_*`` (indices 0x00 to 0x1F return the
partition's copy of the configuration register):

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Meaning
   * - 0x20
     - ``QUEUE_LEVEL``
     - ``[7:0]`` store queue flits, ``[15:8]`` reply queue flits,
       ``[22:16]`` acknowledgment queue entries
   * - 0x21
     - ``STAGE_LEVEL``
     - ``[26:0]`` three bits a channel: flits staged in VC ``v`` at
       ``[3v+2:3v]``
   * - 0x22
     - ``PROMOTIONS``
     - Packets promoted since ``rst_n`` or the last ``PROMO_LIMIT`` write
       (16 bits, saturating), see below
   * - 0x23
     - ``PORT_FLITS``
     - ``[15:0]`` flits sent on port 0, ``[31:16]`` on port 1 (wrapping)
   * - 0x24
     - ``MBIST_FAIL``
     - ``[8:0]`` the fail flags

A partition applies a ``PROMO_LIMIT`` write at edge ``w``, one edge after
it registers ``cfg_wr_valid``, and every stage of its promotion count is
cleared there. A move is counted at its first edge ``d+1`` (see the
promotion rule above). Moves with ``d+1`` at or before ``w`` are dropped,
the one at ``w`` included, and every move with ``d+1`` after ``w`` is
counted, although the timers read the new limit only from ``w+1``. With
``cfg_rd_addr`` held at 0x22, ``cfg_rd_data`` gives the old count at ``w``,
0 from ``w+1``, and includes a move with ``d+1`` at ``m`` from ``m+4``.
Seen from APB, moves that end before the write's access starts are not
counted, moves that start after ``apb_pready`` ends it are, and a move in
between may be either. The replay's write of ``PROMO_LIMIT`` restarts the
count too, which is 0 then. A lone ``presetn`` sends no write to a running
``clk`` domain and leaves the count alone. A partition whose root clock is gated restarts at the same edge,
because the write holds the root gate open for that cycle.

APB registers
-------------

APB3 on ``pclk``. Reads and writes of registers in the ``clk`` domain take
wait states (``apb_pready`` low) while they cross. An access to an address
that is not listed, which includes any ``paddr[1:0]`` other than 0, is
refused. It ends with ``apb_pslverr`` high, reads 0 and changes nothing.
Configuration indices 0x05 to 0x0F read 0 and ignore writes. A write to a
read-only address is ignored and ends without ``apb_pslverr``.

The configuration registers at 0x000 are read from the APB block's own copy.
The window at 0x400 reads what a partition holds, so software can confirm
that the replay after ``rst_n`` reached every partition. For example,
``TILE_ID`` of partition 2 is read at 0x600, and its ``PROMOTIONS`` at 0x688
as well as at 0x188.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Meaning
   * - 0x000 to 0x07C
     - R/W (``EPOCH``, ``RUN`` read-only)
     - Configuration registers 0x00 to 0x1F, read from the APB copy
   * - 0x100 + 0x40 p + 4 k
     - R
     - Partition ``p`` status index ``0x20 + k`` (k = 0 to 4)
   * - 0x400 + 0x100 p + 4 n
     - R
     - Partition ``p`` register index ``n`` (n = 0x00 to 0x3F), read on
       ``cfg_rd_*``: the partition's configuration copy at 0x00 to 0x1F,
       its status at 0x20 to 0x24, and 0 at every other index
   * - 0x200
     - R, bit 2 write 1 to clear
     - ``TOP_STATUS``: ``[0]`` replay done, ``[1]`` ledger sweep done,
       ``[2]`` ledger error (an acknowledgment for a zero count), ``[3]``
       MBIST done, ``[4]`` MBIST fail. Read across the crossing from the
       ``clk`` domain, so ``rst_n`` clears it and a lone ``presetn`` does
       not change it.
   * - 0x204
     - R/W
     - ``LEDGER_INDEX``: ``[7:0]`` tile, ``[9:8]`` core. Reads 0 after
       ``presetn``.
   * - 0x208
     - R
     - ``LEDGER_COUNT``: ``[15:0]`` outstanding stores of that tile and core
   * - 0x210 + 4 i
     - R
     - ``CORE_TOTAL[i]``: ``[15:0]`` outstanding stores of core ``i``
   * - 0x220
     - R
     - ``PORT_FREE``: ``[5:0]`` free count of port 0, ``[13:8]`` of port 1

TAP
---

IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction register. There is no
boundary scan.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0x1 (also selected by Test-Logic-Reset)
     - 32 bits, 0x0DE1A001
   * - ``MBIST_CTRL``
     - 0x8
     - 2 bits: ``[0]`` start March C- on update, ``[1]`` clear the fail
       flags on update
   * - ``MBIST_STATUS``
     - 0x9
     - 40 bits: ``[0]`` done, ``[1]`` any fail, ``[37:2]`` partition fail
       flags (partition ``p`` at ``[9p+10:9p+2]``), ``[39:38]`` ledger SRAMs
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit

The request to the memory test engine and ``tdo`` are held low while the
``tck`` reset synchronizer is asserted, so a TAP that was never reset cannot
start a test. The command (start, clear) is held from the update that raises
a request until the next such update, and no reset changes it, so the engine
always samples a stable command. The result of a test must be read before
the ``rst_n`` that follows it (see Resets).

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are active low and asynchronous at the
ports, each with its own synchronizer. ``rst_n`` must be held low for at
least 16 ``clk`` cycles and at least 3 ``pclk`` cycles. At power-up
``rst_n`` and ``presetn`` must be low together for at least 3 ``pclk``
cycles (see the specification, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Resets every ``clk``-domain register: partitions, arbiter, credit
       counters (all 32 free), ledger totals. Queued and staged packets are
       dropped. The router side of both injection ports and the cores' link
       state must be reset with it. After it ends the bridge replays every
       configuration register, the ledger sweeps both banks to zero (128
       cycles), and only then does ``RUN`` let the readies rise. ``EPOCH``
       has advanced by one if the replay wrote ``RUN`` since its last
       advance (at power-up, when ``presetn`` is also asserted, it is 0).
       The ``RUN`` write waits until 512 ``pclk`` cycles have passed since
       the previous one. An APB write updates the APB copy at once, its
       crossing waits, and the write ends (``apb_pready``) once the ``clk``
       domain is out of reset. A status read also waits until then, and
       returns a value that the register held before the reset or after
       it: one whose answer is already crossing back when ``rst_n`` is
       asserted ends with that answer.
       ``rst_n`` ends a running memory test, and the SRAMs return to the
       functional path at once. A memory test request (start or clear)
       that is pending through the TAP while ``rst_n`` is asserted, or that
       reaches the engine within five ``clk`` cycles after ``rst_n`` is
       released, is acknowledged without effect. No test runs and no flag
       is cleared, so after the reset ``TOP_STATUS`` bits 3 and 4 and
       ``MBIST_STATUS`` read 0 until a start is written after the reset has
       ended.
   * - ``presetn``
     - Resets the APB registers to their reset values and the bridge,
       except ``EPOCH``, its used flag and the ``RUN`` spacing counter,
       which are kept. The ``clk`` domain keeps running
       with its copies, which are overwritten by the next write or replay.
       A replay that was running starts again.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset and drops any MBIST request. A
       test that is running finishes.
