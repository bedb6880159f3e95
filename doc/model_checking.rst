Model checking
==============

The flow-control, ordering and queue protocol of the egress scheduler is
checked in two Murphi models with rumur before the ``matcher`` and
``ingress_queue`` RTL is written. ``formal/messages.m`` holds the messages
between the ingress queues, the matcher, the credit trackers and dispatch.
``formal/pipeline.m`` holds one ingress queue and its summaries in the
matcher cycle by cycle. ``make model`` generates each checker, compiles it
with ``cc -O2 -mcx16``, runs it with 8 threads and fails when a model reports
an error or runs past five minutes. It needs the Debian package ``rumur``.

Message model
-------------

The message model has two ingress ports and two egress ports, each pair with
a posted/completion queue and a non-posted queue three descriptors deep, and
a pool of three descriptors. Ports and descriptors are scalarsets, so
symmetric states are explored once. Each unit acts in its own rule, and the
registers between units are one-entry channels: the summary message (head
load or refill) from an ingress to the matcher, the pop register back, the
read-out FIFO of each egress (limit 2), the drop return of each ingress and
the credits held by each egress link partner. A message that its receiver
does not expect stops the check with an error.

The environment offers descriptors of either class to any queue that has
room, reads out granted TLPs in grant order, returns credits by UpdateFC,
disables an egress at any time and enables it again with its initial credits
(one header credit per class, one data credit for posted). At any point it
may stop offering descriptors and changing registers, and from then on the
model must not reach a state in which no rule is enabled while a descriptor
is still held. Every rule enabled in that phase moves a descriptor or a
credit forward, so this shows that every descriptor is granted or flushed and
has its credits returned.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - ownership
     - every live descriptor is in exactly one of the input register, a
       queue, the read-out FIFO or the drop return, and a returned one is in
       none of them
   * - data
     - a pop names the front of its queue, and the head and next summaries
       equal the two oldest descriptors that are not yet granted
   * - order
     - a non-posted descriptor is never granted while a posted or completion
       descriptor of its pair that was written earlier is queued
   * - credits
     - for an enabled egress, counter plus credits charged and not yet
       returned by UpdateFC equals the initial value, for header and data
   * - read-out limit
     - pops in flight plus FIFO entries never exceed the limit
   * - posted never waits
     - the input register never holds a descriptor for a full queue
   * - deadlock
     - no stuck state once the environment stops offering descriptors

Pipeline model
--------------

The pipeline model has the posted/completion queue and the non-posted queue
of one pair in one ingress, with four slots each in the two-word layout of
the Egress scheduler specification, section Memories. It steps one core
cycle per rule. Each cycle the environment chooses whether a descriptor
arrives and for which queue (only when its ``ing_full`` bit is low), whether
the egress grants one of the eligible queues in a grant cycle (a grant that
goes elsewhere or is declined is the same as no grant), and whether the link
partner sends an UpdateFC for posted credits. The cycle contains the input
register, the write with the head-load message, the pop register driving the
read address, the read data feeding dispatch and the refill, the one-entry
write buffer, the head and next summaries with the refill bypass, the
non-posted ordering numbers, the posted credit counter (two credits) with its
two UpdateFC registers, and the registered ``ing_full``. Descriptors carry a
sequence tag per queue, so a wrong slot shows as a wrong tag.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - head and next
     - a valid head equals the oldest descriptor of the queue and a valid
       next the second
   * - refill in time
     - the head is valid from the cycle after the oldest descriptor is
       written, and the next two cycles after a pop, so a queue kept
       non-empty is granted at every match
   * - data
     - dispatch receives the granted descriptor, and a refill never reads a
       slot that the SRAM does not hold
   * - SRAM
     - no write reaches the word being read, and the write buffer never
       needs a second entry
   * - order
     - as in the message model
   * - credits
     - counter, credits at the partner and the two UpdateFC registers add up
       to the initial value in every cycle
   * - ``ing_full``
     - the input register is never held by a full queue

Results
-------

Both runs are with rumur 2025.02.02 and 8 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 351 bits
     - 7,334,656
     - 38,179,368
     - 150 s
     - no error
   * - pipeline
     - 276 bits
     - 4,322,368
     - 16,771,904
     - 66 s
     - no error

Decisions
---------

The models take the following rules, which the RTL must follow.

#. The ingress sends a head load when the queue holds at most one descriptor
   after the pop that it sees in the same cycle, that is when the count minus
   that pop is 0 or 1. It sends a refill when the count before the pop is 3
   or more. The two cases never meet in one cycle.
#. The matcher applies a pop first (head takes next, next is cleared) and
   then a refill or head load into the first empty one of head and next. A
   refill that arrives at the edge of a second pop therefore lands in head.
#. The write port serves the write buffer first unless the buffer's word is
   being read, and the input register's write then goes into the buffer. A
   write from the input register that would hit the word being read goes
   into the buffer. The buffer drains in the first cycle in which its word
   is not read, which is always the next cycle because reads come at most
   every other cycle. Under a steady stream the buffer stays occupied, so the
   refill forwarding is used in normal operation.
#. Only the refill half needs forwarding from the write buffer. The popped
   slot is always in the SRAM when it is read.
#. ``ing_full`` is computed from the count and the input register as they
   will be after the edge, so it counts a descriptor accepted in the current
   cycle.
#. A posted or completion descriptor stores the pair's non-posted enqueue
   number (three bits) when it is written into the queue. The matcher keeps
   the pair's non-posted grant number. The non-posted head is blocked while
   the posted/completion head is valid and its number equals the non-posted
   grant number. This replaces the rule of the Egress scheduler
   specification, section Match pipeline, in which the non-posted descriptor
   stores the posted enqueue number. The two numbers never differ by more
   than the queue depth, so three bits do not wrap.
#. Disabling an egress resets the non-posted enqueue and grant numbers of its
   pairs, together with the flush.
#. The matcher clears the summaries of a disabled egress and discards every
   head load and refill for it. The ingress sends no refill for a queue that
   is being flushed.
#. The flush of a queue starts only after a pop already registered for that
   queue has been taken by the ingress, so that the flush walks from the
   first descriptor not granted. A pop that arrives after the disable still
   sends its descriptor to dispatch, where it is marked for credit return at
   once.
#. Only the oldest entry of each read-out FIFO requests its credit return,
   so returns of one egress leave in grant order and an entry leaves the
   FIFO when its return is sent. Outstanding TLPs are the pops in flight
   plus the FIFO entries.
#. An UpdateFC or read-out for a disabled egress is dropped, and disabling
   clears the UpdateFC registers of that egress.
#. An enable takes effect only after the flush of its egress is complete:
   queues empty, no pop, head load or refill in flight and the read-out FIFO
   empty.

Counterexamples
---------------

Each run below used the model with one rule changed back to the first
reading of the Egress scheduler specification. Each is a directed test in
``tests/cases/model_counterexamples.txt``.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Rule as first read
     - Failing check
     - States
     - Fix
   * - ``head_load_counts_pop``
     - pipeline
     - head load when the count is 0 or 1
     - next summary valid two cycles after a pop
     - 597
     - decision 1
   * - ``ing_full_timing``
     - pipeline
     - ``ing_full`` from the current count and input register
     - input register blocked by a full queue
     - 564
     - decision 5
   * - ``refill_from_write_buffer``
     - pipeline
     - refill taken from the SRAM only
     - refill read a slot that the SRAM does not hold
     - 33,681
     - decisions 3 and 4
   * - ``np_after_posted_pass``
     - messages
     - non-posted stores the posted enqueue number
     - deadlock
     - 193,450
     - decision 6
   * - ``ordering_after_flush``
     - messages
     - numbers kept across a disable
     - non-posted granted before an earlier posted
     - 270,512
     - decision 7
   * - ``flush_after_accept``
     - messages
     - flush starts at the queue front at once
     - pop of an empty queue
     - 2,878
     - decision 9
   * - ``load_in_flight_at_disable``
     - messages
     - matcher applies every head load
     - head and next summaries hold the oldest descriptors
     - 917
     - decision 8

The case ``np_after_posted_pass`` needs no credit stall. A non-posted
descriptor followed by a posted one to the same egress is enough when the
egress picks the posted queue first, which the alternation between a pair's
two queues allows. The non-posted descriptor then waits until seven more
posted descriptors of the pair have been granted, and for ever if none come.

One further counterexample came from the message model alone. A posted
descriptor that took its ordering number in the input register and stayed
there across a disable and enable carried a stale number. The input register
holds a descriptor for one cycle and a disable and enable take many cycles on
the register port, so the RTL cannot reach it, but the number is taken at the
write (decision 6) to avoid it.

Left out
--------

.. list-table::
   :header-rows: 1

   * - Left out
     - Reason
   * - completion class
     - shares the posted/completion queue and differs only in its credit
       pool, which the posted class already covers
   * - infinite credits (initial value zero)
     - a class with infinite credits is neither charged nor refilled and
       adds no message, and with it the message model ran past five minutes
   * - depth 4 in the message model
     - depth 3 already has a descriptor held only in the SRAM, and with it
       the refill and its races. The pipeline model has depth 4
   * - tags, weights, virtual time, refusal masks and rotating priority
     - these decide fairness, not the protocol. The environment chooses any
       eligible grant, which covers every arbiter outcome
   * - non-posted credits and data credits in the pipeline model
     - the same counter logic as posted header credits, and covered by the
       message model
   * - drops of class 3, bad egress or bad size
     - no credit return or the same return as a drop for a disabled egress
   * - core and register resets
     - a core reset empties every structure at once, and register-port
       timing is outside the protocol
   * - flow-control counter saturation
     - the environment never returns more credits than were charged, and the
       credit check shows that no excess can arise
