Line rate over draws of the loads
=================================

The line-rate figures of the test command come from one draw of each load
in the workload case. Two of its loads leave choices open to a random draw,
so the lowest egress's line rate was measured over many draws of each. The
bench of cdcb8bc (RTL of a271ae7, ``TAG_WIDTH`` 8) was built with Verilator
outside the test command and run with ``+test=workload`` on one case folder
per draw. Each case holds one load alone, from reset, and ends with the
line-rate figure. Every run passed its own checks.

Loads
-----

Uniform destinations.
   Each ingress pushes 360 posted 128-byte TLPs, each to an egress drawn
   uniformly at random. Its link layer offers the oldest TLP whose queue has
   a free slot, as the bench's link layer always does. Credits are the
   workload case's (2,000 posted headers and 40,000 posted data credits per
   egress), UpdateFC returns each grant's credits 10 cycles later, and
   ``rdo_valid`` pulses 4 cycles after each grant. The grants are counted over
   500 cycles from 60 cycles after the pushes. Draw ``s`` calls the
   generator's ``uniform_load`` with ``random.Random(s)``.

One hot ingress, random queues.
   Ingress 0 has weight 16 at every egress and every other pair weight 1.
   Every ingress keeps all 24 queues full with 128-byte TLPs by offering, in
   each cycle, a TLP to a queue drawn uniformly among those with a free slot
   (the bench's ``flood`` operation, seeded with ``s``). Credits are loaded to
   the largest count, which the run never uses up, and ``rdo_valid`` pulses
   one cycle after each grant. The grants are counted over 5,000 cycles from
   60 cycles after the start. The case was written with the generator's
   ``Program`` as follows::

      program.configure()
      for egress in range(PORTS):
          program.write(weight_address(egress, 0), 15)
      program.op("readout", ALL, 1, 1)
      program.op("flood", ALL, s)
      program.op("wait", 60)
      program.op("rate_begin", LOAD_HOT)
      program.op("wait", 5000)
      program.op("rate_end")

The third load of the workload case has no random choice. There ingress 0
has weight 16 at every egress and each ingress keeps its twelve posted
queues backlogged with TLPs addressed to the egresses in turn, offered
oldest first, with the credits, UpdateFC and read-out timing of the uniform
load, over 2,500 matches. It gives 53.6% in the test command.

Results
-------

.. list-table::
   :header-rows: 1

   * - Load
     - Draws
     - Lowest
     - Median
     - Highest
     - Test command (one draw)
   * - uniform destinations
     - 40 (seeds 1 to 40)
     - 72.1%
     - 81.7%
     - 97.1%
     - 72.9%
   * - one hot ingress, random queues
     - 30 (seeds 1 to 30)
     - 50.6%
     - 54.3%
     - 57.9%
     - not run there
   * - one hot ingress, posted queues in turn
     - none (no random choice)
     - 53.6%
     - \-
     - \-
     - 53.6%

Nine of the 30 hot-ingress draws came below the deterministic load's 53.6%.
The line rate that holds under the hot ingress is therefore 50.6%, the lowest
draw, and not the deterministic load's figure. A form of the hot load with
only the twelve posted queues kept full by random draws was not run, because
the bench's ``flood`` operation draws among all 24 queues.
