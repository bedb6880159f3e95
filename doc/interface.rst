Interface
=========

The egress scheduler ``egress_scheduler`` sits between the twelve ingress link
layers of the switch and its crossbar. Ingress ports push TLP descriptors into
the block, the block grants them to egress ports at up to one grant per egress
every two cycles, and credits flow back to the ingress link layers once the
crossbar has read a TLP out. This page gives everything that can be seen at the
ports and registers. The internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns) in mission mode. Every port except the
       register port is sampled and driven on its rising edge.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion.
   * - ``reg_clk``
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - Register port reset, active low, asynchronous assertion.
   * - ``scan_en``, ``test_mode``
     - Scan shift enable and test mode. Both must be low in mission mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains. ``scan_out`` follows the last flop of its chain and has no
       defined value outside scan shift.

A core reset is a switch-level event. It is taken together with the reset of
the ingress link layers, the crossbar and flow-control initialization of every
egress link. It empties every queue, clears every credit counter, tag, virtual
time and outstanding count, disables every egress, returns every register to
its reset value and discards every pending credit return. While ``rst_n`` is
low, ``ing_ready`` is low (forced at once when ``rst_n`` falls) and
``gnt_valid`` and ``crd_valid`` are low from the first ``clk`` edge after
``rst_n`` falls. ``ufc_valid`` and ``rdo_valid`` are ignored. ``ing_ready``
rises at the fifth ``clk`` edge after ``rst_n`` rises, or the sixth when
``rst_n`` rises within the recovery time before the first, so at most 6 cycles
after ``rst_n`` rises. A descriptor offered in the first cycle after ``rst_n``
rises is simply held by its sender until then.

A register port reset alone leaves traffic running. ``reg_ack`` is forced low
at once when ``reg_rst_n`` falls. An access in progress at that moment is
performed once or not at all (see `Register port`_).

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[3:0]``
     - egress port
     - 0 to 11 (ingress port number in a grant)
   * - ``[5:4]``
     - class
     - 0 posted, 1 non-posted, 2 completion, 3 reserved
   * - ``[14:6]``
     - size in data credits
     - 0 to 256 (one data credit is 16 bytes)
   * - ``[31:15]``
     - buffer handle
     - any

Each TLP costs one header credit and ``size`` data credits of its class.

Ingress ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``ing_valid[i]``
     - in
     - Descriptor offered by ingress port ``i``.
   * - ``ing_desc[32*i+31:32*i]``
     - in
     - The descriptor.
   * - ``ing_ready[i]``
     - out
     - The block takes the descriptor at the rising edge where ``ing_valid[i]``
       and ``ing_ready[i]`` are both high. An offer that has not been taken
       may be changed or withdrawn.
   * - ``ing_free[24*i+q]``
     - out
     - One-cycle pulse returning one slot of queue ``q`` of ingress port ``i``.
   * - ``crd_valid[i]``
     - out
     - One-cycle pulse returning credits to ingress link layer ``i``.
   * - ``crd_class[2*i+1:2*i]``
     - out
     - Class of the returned credits (0, 1 or 2).
   * - ``crd_data[9*i+8:9*i]``
     - out
     - Data credits returned. Every pulse also returns one header credit.

Each ingress port has 24 queues. A descriptor of class posted or completion
for egress ``e`` goes to queue ``q = e``, and a non-posted descriptor to
``q = e + 12``. Each queue holds four descriptors.

The link layer of each port counts slots. It holds four slots of every queue
after a core reset, offers a descriptor of class 0 to 2 with an egress of 0 to
11 only while it holds a slot of that descriptor's queue, and uses the slot
when the block takes the descriptor. A descriptor of class 3 or with an egress
above 11 belongs to no queue and needs no slot. Each slot comes back as one
pulse of ``ing_free[24*i+q]``, a registered output, once the descriptor has
left the queue or was never queued:

.. list-table::
   :header-rows: 1

   * - Event
     - ``ing_free`` pulse
   * - descriptor granted
     - no later than its ``gnt_valid`` pulse
   * - descriptor dropped (size above 256, or egress disabled)
     - at most 4 cycles after the edge that took it
   * - descriptor flushed by a disable, or held in the input register and
       dropped when its egress was disabled
     - no later than its credit return on ``crd_``

A core reset returns every slot without pulses, since it is taken together with
the reset of the link layers, and ``ing_free`` is low from the first ``clk``
edge after ``rst_n`` falls. A queue returns at most one slot per cycle, and a
second slot freed in the same cycle follows in a later cycle. The link layer
may use a slot again in the cycle after its pulse. A backlogged queue is
granted every two cycles, and so holds single-flow line rate for 128-byte TLPs,
when the link layer offers the queue's next descriptor so that it is taken no
later than the third edge after the edge that raised the pulse. That allows one
register stage for the pulse in the link layer and one cycle to decide. The
port needs no full signal with a reserve, so the link layer can take as long as
it likes to act on a pulse, and a queue that is full never stops the port for
the others.

``ing_ready[i]`` is high in every cycle outside reset except while the input
register of port ``i`` holds a descriptor that cannot leave it at the next
edge. That happens only when the descriptor is to be dropped with a credit
return and an earlier drop return of the same port is still waiting, for at
most two cycles in a row, or when the sender broke the slot rule above. A port
that keeps the slot rule can therefore pass one descriptor every cycle. A
descriptor offered without a slot is not lost. It waits in the input register,
with ``ing_ready`` low, until its queue has room, and so stops the port.

A descriptor is dropped, not queued, in these cases. The drop count of its
ingress port rises by one in each case.

.. list-table::
   :header-rows: 1

   * - Case
     - Credit return
   * - class 3
     - none
   * - egress above 11
     - yes
   * - size above 256
     - yes
   * - egress disabled when the descriptor leaves the input register
     - yes

The credit return of a drop carries the descriptor's class and size fields as
received. Class 3 is checked first.

Every descriptor of class 0 to 2 that the block takes gets exactly one credit
return on ``crd_`` of its ingress port: after its TLP has been read out, when
it is dropped, or when a disable flushes it from its queue. Returns of one port leave at
most one per cycle, and the order between returns of different TLPs is free.

Egress ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``gnt_valid[e]``
     - out
     - One-cycle pulse granting a TLP to egress ``e``.
   * - ``gnt_desc[32*e+31:32*e]``
     - out
     - The granted descriptor with the ingress port number in bits ``[3:0]``.
   * - ``ufc_valid[e]``
     - in
     - UpdateFC received on egress link ``e``.
   * - ``ufc_class[2*e+1:2*e]``
     - in
     - Class of the update (0, 1 or 2; 3 is ignored).
   * - ``ufc_hdr[12*e+11:12*e]``
     - in
     - Header credits added.
   * - ``ufc_data[16*e+15:16*e]``
     - in
     - Data credits added.
   * - ``rdo_valid[e]``
     - in
     - The crossbar has read one granted TLP of egress ``e`` out.

An egress grants at most once every two cycles. Grants of one queue leave in
the order the descriptors were taken. A non-posted descriptor is never granted
before a posted or completion descriptor that its ingress port took earlier for
the same egress. Posted and completion descriptors of one ingress and egress
keep their order. Posted traffic never waits for non-posted traffic.

Each egress keeps header and data credit counters for each class. A TLP is
granted only when its egress is enabled, its class has at least one header
credit and at least ``size`` data credits, and fewer TLPs of the egress are
outstanding than its read-out limit. A grant charges one header credit and
``size`` data credits. A TLP is outstanding from its grant until its credit
return has been sent on ``crd_``.

Credit counters are 12 bits for headers and 16 bits for data. A counter whose
initial value was written as zero is infinite. It is never charged and
ignores updates. An update that would take a counter past its maximum leaves
it at the maximum and raises the update error count of the egress. An update
in cycle ``k`` (``ufc_valid`` high) can pay for a TLP whose ``gnt_valid``
pulse comes in cycle ``k+7`` or later. A charge and an update of one counter
in the same cycle are both applied, and the maximum applies to the result. An
update of class 3, and any update of a disabled egress, is ignored.

``rdo_valid[e]`` refers to the oldest granted TLP of egress ``e`` not yet read
out whose ``gnt_valid`` pulse came in an earlier cycle. A pulse with no such TLP
is ignored and raises the read-out error count of the egress. The crossbar
reports every granted TLP exactly once, whether it sent the TLP or discarded it
at a link-down, and ``rdo_valid`` is taken whether the egress is enabled or
not. A disable therefore leaves the TLPs already granted outstanding, and
their credits return when the crossbar reports them, also after a later
enable. Each granted TLP's credits return exactly once.

A descriptor that reaches an empty queue of an enabled egress with enough
credits, below its read-out limit and with no other traffic, raises
``gnt_valid`` at most 10 cycles after the edge that took it.

Scheduling
----------

Each egress grants, among its eligible queues, the pair (ingress and egress)
that has received the least service normalized by its weight, where service
counts the cost of every TLP granted (one plus its size). Over any interval in
which pairs ``a`` and ``b`` of one egress stay backlogged and eligible, and
neither ingress port is granted by another egress, their granted costs
``S_a`` and ``S_b`` and weights ``w_a`` and ``w_b`` keep
``|S_a / w_a - S_b / w_b|`` within 520 credits of its value at the start of
the interval. Long-run shares therefore follow the weights exactly, at every
tag width. A pair that was idle, or whose queues were held by a lack of
credits, resumes at the egress's current virtual time and has no saved-up
service to claim.

An ingress port that receives grants from several egresses in one match
accepts the one whose pair is furthest behind its egress's virtual time. An
egress whose grant was declined does not grant that ingress port in the next
match, and the ingress port prefers that egress's next grant over any egress
it has not declined. Among egresses that it has declined it takes turns, so no
egress is refused for ever. The two queues of one
pair take turns when both are eligible.

Across several egresses the shares approach the weighted max-min fair shares
of the reference. With ingress port 6 backlogged to egresses 2 and 3, ingress
port 7 to egress 2, equal weights and 128-byte TLPs, each of the three flows
receives at least 80% of its max-min share of one grant every two matches.

One grant-accept round is made per match, so a match is not always maximal.
With every queue backlogged, 128-byte TLPs and destinations drawn uniformly at
random, at least 65% of the egresses are granted in each match on average.
With one ingress port at weight 16 to every egress and the others uniform,
at least 45% are. Traffic that admits a full matching (a permutation, a
single flow, or many ingress ports to one egress) is matched in full at every
match.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``reg_req``
     - in
     - Access request, held high until ``reg_ack`` is high.
   * - ``reg_write``
     - in
     - Write when high, read when low.
   * - ``reg_addr[9:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Access performed.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

The port uses a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
stable until ``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack``
falls after that. A new request may start once ``reg_ack`` is low. The core
performs each access exactly once, at a single core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. A read returns the register's value
at that cycle.

An access made while the core is in reset is performed after the core reset
ends. An access that the core has taken but not yet performed when ``rst_n``
falls is performed once, after the core reset ends. One that the core
performed before ``rst_n`` fell is not repeated, and a write performed then is
cleared by the reset like any other. An access is never performed while an egress flush is in progress, so a
disable followed by an enable always finds the queues of that egress empty.

If ``reg_rst_n`` falls during an access, the access is performed once or not
at all, and a later read of the target register shows the written value if
and only if it was performed. It is performed exactly when the core had
already taken the request when the reset reached it. A request that no
``reg_clk`` edge had sampled when ``reg_rst_n`` fell is not performed.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - ``0x000 + 16*e + i``
     - ``WEIGHT``: weight of ingress ``i`` at egress ``e``, minus one
     - ``[3:0]``
     - 0
   * - ``0x100 + 4*e + c``
     - ``CREDIT``: credits of class ``c`` (0 to 2) at egress ``e``
     - see below
     - 0
   * - ``0x140``
     - ``ENABLE``: egress enables
     - ``[11:0]``
     - 0
   * - ``0x150 + e``
     - ``LIMIT``: read-out limit of egress ``e``, minus one
     - ``[2:0]``
     - 7
   * - ``0x180 + i``
     - ``DROP_COUNT``: descriptors dropped at ingress ``i``
     - ``[15:0]``
     - 0
   * - ``0x190 + e``
     - ``UPDATE_ERROR_COUNT``: updates that saturated a counter
     - ``[15:0]``
     - 0
   * - ``0x1A0 + e``
     - ``READOUT_ERROR_COUNT``: read-outs with nothing outstanding
     - ``[15:0]``
     - 0

Weights run from 1 to 16. ``CREDIT`` written while its egress is disabled sets
the header counter to ``[11:0]`` and the data counter to ``[27:12]``, and a
zero field makes that counter infinite. A write while the egress is enabled
is ignored. A read returns the header counter in ``[11:0]``, the data counter
in ``[27:12]``, and the infinite flags of header and data in bits 28 and 29.
``DROP_COUNT`` and the error counts stop at 65535, and a write of any value
to a count clears it. Bits not listed read as zero, and addresses not listed
read as zero and ignore writes. An event and a read of its count in the same
cycle give either value.

A weight write takes effect for the next TLP that the pair is charged for.
Enabling an egress brings its link up. Disabling an egress brings its link
down: grants to it stop within three cycles of the cycle in which the core
performs the write (one accept already made can still be granted), every
descriptor queued for it in any ingress port
gets its credit return on ``crd_`` and its slot back on ``ing_free``, TLPs
already granted stay outstanding until the crossbar reports them on
``rdo_valid``, and its counters keep their values until the next ``CREDIT``
write.
A ``LIMIT`` write applies from the next grant, and grants wait while the
outstanding count is at or above the new limit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Charge and update of one counter in one cycle
     - Both applied.
   * - Descriptor taken into a queue while its head is granted
     - Both take place, and the order of the queue is kept.
   * - Twelve egresses read out TLPs of one ingress in one cycle
     - All returns are sent, one per cycle, in a free order.
   * - Drop return and read-out returns of one ingress in one cycle
     - All are sent, one per cycle, in a free order.
   * - Register write during traffic
     - Takes effect at the cycle the core performs it.
   * - ``CREDIT`` write to an enabled egress
     - Ignored.
   * - Update of a disabled egress
     - Ignored, and not counted.
   * - Read-out of a disabled egress
     - Taken as for an enabled egress.
   * - Enable while TLPs of the egress are outstanding
     - Takes effect at once. The outstanding TLPs count against the read-out
       limit until their credit returns are sent.
   * - Descriptor for an egress disabled while it waits in the input register
     - Dropped with a credit return.
   * - Read of an error count in the cycle of an event
     - Either value.
