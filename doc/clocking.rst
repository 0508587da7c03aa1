==================================
Judith-BSF clocking and resets
==================================

The block runs on one input clock, ``clk_f`` from the chip PLL, which is also
the serializer's word rate: 200 MHz in the 200 MHz grade (releases 4.0 and 4.1) and
176 MHz in the 176 MHz grade (release 3.1), as *Judith-BSF specification*,
section Speed grades, derives. It divides ``clk_f`` by 2 and by 4
itself, and every ``clk_h`` and ``clk_q`` rising edge follows a ``clk_f``
rising edge by the same tree delays. The APB side runs on its own ``pclk``.


Clocks
======

=============  ====================  ============  ============  ===================  ===============
Clock          Source                Period at     Period at     Setup / hold         Insertion target
                                     200 MHz (ns)  176 MHz (ns)  uncertainty (ns)     at slow (ns)
=============  ====================  ============  ============  ===================  ===============
``clk_f``      port ``clk_f``        5.000         5.682         0.171 / 0.050        2.70
``clk_h``      ``clk_f`` / 2         10.000        11.364        0.341 / 0.050        3.20
``clk_q``      ``clk_f`` / 4         20.000        22.728        0.682 / 0.050        3.20
``pclk``       port ``pclk``         20.000        20.000        0.600 / 0.050        none
``scan_clk``   port ``scan_clk``     40.000        40.000        1.200 / 0.050        none
=============  ====================  ============  ============  ===================  ===============

Setup uncertainty is 3% of the 176 MHz periods, rounded up to the picosecond,
and the 200 MHz grade keeps the same values (3.4% of its periods), since the
jitter and unmodelled tree variation they stand for do not shrink with the
period. On a path between two clocks the capture clock's value applies. ``scan_clk`` runs
only in the shift mode.

Insertion delay is the mean clock arrival over a domain's registers and SRAM
clock pins, measured from the ``clk_f`` port at the slow corner. It must lie
within 5% of the target. Skew is at most 0.6 ns over each domain, and at most
0.6 ns between the launch and capture register of every crossing, at both
corners. The two targets differ because the divided trees start a divider flop
later than ``clk_f``, and they match the targets of the neighbouring blocks, so
a port between two blocks on the same clock behaves like a path inside one
tree.

``clk_h``, ``clk_q`` and ``clk_f`` are timed by their synchronous relation.
There is no false path or clock group between them. ``pclk`` is asynchronous
to all three.


Dividers
========

The root dividers are two ``clk_f`` flops in ``bsf_clock_gen``, hung on the
clock root ahead of the ``clk_f`` tree so that the divided trees can reach
3.2 ns. Besides their own next-state logic they drive the two clock muxes
and, once scan is stitched, the next flop of their scan chain, which can lie
hundreds of microns away. The tree stage puts that load behind a buffer
beside the divider before the tree is built. Otherwise hold repair on the scan
path splits the wire after the tree, and the divided clock arrives earlier
than it was balanced (r24's ``clk_q`` by 0.37 ns). The dividers are counted as
clock-tree cells, so they are left out of the ``clk_f`` skew figure::

    div_h <= run ? ~div_h : 0
    div_q <= run ? (div_q ^ ~div_h) : 0

From the reset state the pair steps through four states and repeats.

==========================  =========  =========  ==========================
``clk_f`` edge after start  ``div_h``  ``div_q``  Rising edges
==========================  =========  =========  ==========================
1                           1          1          ``clk_h`` and ``clk_q``
2                           0          1
3                           1          0          ``clk_h``
4                           0          0
==========================  =========  =========  ==========================

``clk_h`` thus rises on every second ``clk_f`` edge and ``clk_q`` on every
fourth, always together with ``clk_h``. Each divided clock passes a clock mux
(``bsf_clock_mux``) on which ``scan_mode`` selects ``scan_clk``, and the
generated clocks are declared on the mux outputs. ``clk_f`` and ``pclk`` pass
the same kind of mux, so every flop runs on ``scan_clk`` in the shift mode.

Logic on ``clk_f`` that needs the divided phase takes it from replica dividers
on the ``clk_f`` tree, never from the root dividers, whose clock arrives about
2.1 ns ahead of the ``clk_f`` leaves. The replicas are the same flops with the
same reset and the same start, and they drive the phase outputs and the
packer's capture enable. The phase output convention is given in *Judith-BSF
interface*, section Clock phase.

Start by phase_sync
-------------------

Formatters that share one stage metrology must run their ``clk_q`` on the same
``clk_f`` edges. The ``run`` flop therefore stays 0 after the ``clk_f`` reset
is released, and both the root and the replica dividers hold (``clk_h`` and
``clk_q`` low, phase outputs low). ``phase_sync`` is a ``clk_f``-timed input
and passes no synchronizer, but it is first captured in an ordinary flop on
the ``clk_f`` tree, and both ``run`` flops take it from there. The root
divider flops are clocked about 2.1 ns ahead of the ``clk_f`` leaves, so a
port input going straight into them would have almost nothing left of its
budget at the slow corner. ``run`` is therefore set one edge after the edge
that samples ``phase_sync`` = 1 at the port, and ``clk_h`` and ``clk_q`` first
rise two ``clk_f`` cycles after that sampling edge. Later values of
``phase_sync`` are ignored until the next reset. A chip with one formatter
ties it to 1.

A simulation from reset shows every ``clk_h`` and ``clk_q`` rising edge on a
``clk_f`` rising edge, for the root and the replica dividers alike. It starts
the dividers after the first reset, after each reset of ``rst_n`` alone and
after a ``phase_sync`` pulse, and checks that later pulses and a reset of
``presetn`` alone move no edge. The routed netlist runs the first reset, a
reset of ``rst_n`` alone and two ``phase_sync`` pulses, of which the second
must move no edge, at the slow and the fast corner with the late delays of
the database's SDF on every cell and wire, the SRAM read arcs among them. Icarus cannot take four
parts of that SDF, which are left out: the timing checks, the difference
between the conditional arcs of a cell (each pair of pins gets its latest
arc), the difference between the 32 bits of an SRAM read bus (each bus gets
its latest bit, since the kit's model has one path for the whole bus), and the
wires into the block's output ports.


Resets
======

``rst_n`` resets the core, which is the ``clk_f``, ``clk_h`` and ``clk_q``
domains together, and the ``pclk`` side of the commit handshake and of the
status copies. ``presetn`` resets the rest of the ``pclk`` domain. Each of these
has its own synchronizer (``bsf_reset_sync``, two flops on the clock of the
logic it resets) with asynchronous assertion and synchronous release, so
``rst_n`` has one on each of the four clocks. In ``scan_mode`` each
synchronizer is bypassed by its port.

Release order
-------------

After ``rst_n`` rises, the core leaves reset in this order.

1. The ``clk_f`` synchronizer releases on the second ``clk_f`` rising edge.
2. The first later ``clk_f`` edge that samples ``phase_sync`` at 1 starts
   the dividers, and ``clk_h`` and ``clk_q`` first rise two edges after it.
3. The ``clk_h`` and ``clk_q`` synchronizers, which ``rst_n`` clears
   asynchronously, release on the second rising edge of their own clock.

While ``rst_n`` is low, ``run`` is 0, so ``clk_h`` and ``clk_q`` stop low, and
so do the phase outputs.

A core reset alone
------------------

A low ``rst_n`` with ``presetn`` high clears the datapath and the running
configuration of every core domain, the commit handshake and the status
copies, and it stops the divided clocks. The register file and the snapshot
are kept, and APB transfers go on being served. On release each core domain
asks for a load of the last committed snapshot through the usual commit
handshake, and that load always sets the enable to 0. Streaming therefore
restarts only on a new commit with the enable set, never by itself.

An APB reset alone
------------------

A low ``presetn`` with ``rst_n`` high returns the register file to its reset
values and holds ``apb_pready`` low. The snapshot, the running configuration
and the core are untouched, so streaming goes on. The commit handshake
belongs to the core reset, so a commit already under way completes. While the
``pclk`` synchronizer holds the register file in reset, its output also blocks
the start of a commit, so no ``COMMIT`` write on the bus reaches the core (see
*Judith-BSF interface*, section APB port in reset).


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Crossing
     - Width
     - Design
   * - ``clk_h`` to ``clk_f``, packer input
     - 128 data bits and slot tags
     - A ``clk_h`` staging register next to the packer feeds a ``clk_f``
       register enabled in the middle of the ``clk_h`` period. The ``clk_f``
       capture registers sit on a delayed branch of the ``clk_f`` tree.
   * - ``clk_q`` to ``clk_h``, stage error
     - integer row, fraction, stamp, flags
     - Captured once into ``clk_h`` (``C``) beside the estimator, in the
       middle of the ``clk_q`` cycle. No ``clk_q`` net fans out to the groups.
   * - ``clk_h`` to ``clk_q``
     - a few bits
     - Frame boundary and start events for the stamp, the stripe start and the
       configuration.
   * - ``pclk`` to core
     - configuration
     - Snapshot and one four-phase request into ``clk_q`` through
       ``bsf_sync2``. Both parts load on ``clk_q`` and reach ``clk_h`` on the
       synchronous relation.
   * - core to ``pclk``
     - acknowledges, status, counters
     - Acknowledge, reload request and status bits through ``bsf_sync2``,
       free-running counts Gray-coded, with the count at the stripe start
       taken over when its epoch bit has passed ``bsf_sync2``, copies held on
       the ``pclk`` side.
   * - ``rst_n``, ``presetn``
     - resets
     - One ``bsf_reset_sync`` per reset and clock.

The ``pclk`` crossings are bounded by ``set_max_delay -ignore_clock_latency``
at the shorter of the two clock periods (to and from ``clk_h`` one ``clk_h``
period, 10.000 ns at 200 MHz and 11.364 ns at 176 MHz; 20 ns to and from
``clk_q`` in both grades) with ``set_false_path -hold``. The constraints
derive these bounds, like every period, from the ``clk_f`` period. The bound keeps
every bit of a Gray-coded counter within one source period of the others, and
the snapshot arrives well before the request has passed its synchronizer.


Timing budgets
==============

Synchronous paths
-----------------

The budgets below are the time left for the data path after the capture
clock's setup uncertainty, before the crossing skew and the capture setup time.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 14 14

   * - Path
     - Launch to capture
     - Period at 200 MHz (ns)
     - Budget at 200 MHz (ns)
     - Budget at 176 MHz (ns)
   * - Packer input, ``clk_h`` to ``clk_f``
     - ``clk_h`` rising to the next ``clk_f`` rising
     - 5.000
     - 4.829
     - 5.511
   * - Stage error, ``clk_q`` to ``clk_h``
     - ``clk_q`` rising to the next ``clk_h`` rising
     - 10.000
     - 9.659
     - 11.023
   * - Events, ``clk_h`` to ``clk_q``
     - odd ``clk_h`` rising to the next ``clk_q`` rising
     - 10.000
     - 9.318
     - 10.682
   * - Address add, ``C`` to SRAM input registers
     - ``clk_h`` rising to falling
     - 5.000
     - 4.659
     - 5.341
   * - SRAM inputs
     - ``clk_h`` falling to the SRAM clock
     - 5.000
     - 4.659
     - 5.341
   * - SRAM read
     - SRAM clock to the next ``clk_h`` rising
     - 10.000
     - 9.659
     - 11.023
   * - Estimator loop and error
     - ``clk_q`` to ``clk_q``
     - 20.000
     - 19.318
     - 22.046

Hold is checked against the capture edge before the setup edge, with no
multicycle exception anywhere.

SRAM timing
-----------

The macro's clock-to-output is 6.62 ns at the slow corner, 6.95 ns with the
5% late derate that the timing applies to every cell, which leaves 2.71 ns of
the read budget at 200 MHz (4.07 ns at 176 MHz) for the wire, the capture
setup time and the skew.
The read data therefore goes straight into capture flops placed below the
macro, with no logic in front of them.

The macro's input hold time is about 1 ns at the slow corner (0.94 to
1.01 ns) and 0.38 ns at the fast corner. A rising-edge register next to the
macro would miss this by about 0.6 ns and need delay cells on some 250 nets in
the channels. Every SRAM input (address, data, ``MEN``, ``WEN``, ``REN``) is
instead launched by a falling-edge ``clk_h`` register beside its pin. Setup
then has the half period less uncertainty, 4.659 ns at 200 MHz (5.341 ns at
176 MHz), which is plenty for a short wire, and hold
has half a period in hand, so no hold repair is needed on these nets.

Packer crossing
---------------

The ``clk_h`` staging register launches at about 3.2 ns after the ``clk_f``
edge, while a ``clk_f`` register on the plain tree captures at about 2.7 ns.
The 0.5 ns difference, plus the spread inside each tree, would break the
0.6 ns crossing skew on 128 bits. The capture registers therefore hang on a
delayed branch of the ``clk_f`` tree at about 3.0 ns. The late launch then
costs only about 0.2 ns of the 4.829 ns setup budget at 200 MHz (5.511 ns at
176 MHz) at the slow corner. At the fast corner both trees shrink and the
launch and capture arrive together (capture less launch -0.12 to +0.01 ns in
release 3.0, -0.05 to +0.10 ns in the 200 MHz trial t1 before hold repair),
so the payload bits need hold delay there (134 cells in t1, RV-3 in
*Judith-BSF design review*). The branch delay is set so that three figures hold
together: the crossing skew, the ``clk_f`` skew and the ``clk_f`` mean. As an
example, with 45% of the ``clk_f`` sinks on the branch at 2.95 ns and the rest
at 2.50 ns, the mean is 2.70 ns, the ``clk_f`` skew 0.45 ns and the crossing
skew 0.25 ns.

The read rows, even-row addresses and window comparisons of each group are
registered in the stripe buffer a cycle ahead, from the estimator's register,
so the falling-edge address and enable registers in the two channels take
them straight from registers over the longest wires in the block, within the
half period. The read enables are registered the same way, for a
row written at the slot's edge and not, so only the row-written flag passes
a multiplexer on that path before the enables' last gate.

Clock trees
-----------

Each branch starts at a strong buffer beside the clock root: the ``clk_f``
leaves, the packer's capture branch, ``clk_h``, ``clk_q`` and ``pclk``. One
``clk_h`` tree over the whole core put its branch points in the free row
between the SRAM pairs and reached the channels by leaf wires of 500 um and
more, so ``clk_h`` is split into eight regions of loads, grouped by k-means on
their positions after the falling-edge registers' clock inverters are cloned
beside them. Each region has a tree of its own, fed from the branch root by a
repeater beside the root and one every 600 um after it, which keeps the root
within the fanout limit of 8 and makes each trunk a chain of two-pin nets.
After the tree, a clock buffer that drives more than eight loads has them
split behind buffers of its own, and the ``clk_h`` regions are padded ahead of
their region buffers to the mean of the latest region, so that one region
whose tree came out a level deeper does not set the window for every leaf of
the others. Early leaves are then delayed into a window of 0.25 ns below the
latest (leaves short by less than 0.10 ns are left), and each branch root is
padded to its target from the placement estimate.

The leaf window is judged with the tree builder's own wire values, whose
spread at the tree stage of r19 matched its routed skew (0.364 against
0.367 ns on ``clk_h``). The branch means are judged with four classes of clock
wire. The tree builder's root nets, which take a non-default rule, are
estimated at 0.65 ohm/um and 0.120 fF/um, and the clock nets with several
loads, mostly on Metal2 and Metal3 with a via at each pin, at 1.8 ohm/um and
0.160 fF/um; both were fitted to r19's routed insertion delay. With one value
for both, the tree stage read r19's ``clk_h`` 0.08 ns early and ``clk_f``
0.06 ns late, and the ECO had to trim ``clk_h``. Two-pin clock nets, the
``clk_h`` trunk and the wires into the root buffers, are long and routed up
to Metal4 and Metal5, so they take the trunk values below. The clock inputs
run along the die edge on Metal5 and take 0.80 ohm/um and 0.107 fF/um, which
sign-off's slow extraction reads on r24's ``clk_f`` input. Estimated with the
classes before them, r24's tree stage read every branch fed from ``clk_f``
0.05 to 0.10 ns late against its routed tree, and the ECO trimmed them all.
The tree builder itself takes clock wires at 0.75 ohm/um and 0.175 fF/um, the values
that sign-off's slow extraction reads on the routed ``clk_h`` trunk of run
r12, which the router takes up to Metal3 to Metal5; the platform's 2.49 ohm/um
is about Metal2. The trunk's nets are marked as clock nets, since the buffers
that the flow inserts make signal nets, which the estimate took at the signal
values. Without both, r12's tree stage overstated the trunks by up to
0.34 ns, its two regions farthest from the root came out earliest after
routing, and skew within ``clk_h`` at the slow corner was 0.702 ns on the
routed database; the tree build with them gave 0.477 ns on a trial from
r12's placement (*r14 clock trunk trial*), and 0.543 ns after the ECO in the
record runs r15 and r16. The extracted clock wires still
differ from the estimate, so the ECO trims a branch root where the
project's clock check finds its domain outside the insertion window on the
routed database, and only to 0.04 ns inside the window's near edge; then the
packer's capture branch until its earliest capture lies 0.1 ns inside the
crossing limit. A trim is one cell ahead of the root, the buffer or delay
cell whose delay comes closest, or a late root's pad cells swapped for
shorter ones, among the choices that bring the domain into its window. A
trim moves the launch or capture clock of every path that the tree stage's
hold repair has met, so no domain inside its window is trimmed. Up to
release 4.0 each root was trimmed to its target: r31's routed roots took
``clk_f`` leaves -0.194 ns, ``clk_h`` +0.067 ns and ``clk_q`` -0.075 ns,
where only ``clk_f`` lay outside its window (*r31 hold cells*).

Port paths
----------

Port delays count from the mean clock arrival at the registers, with minimum
delays of zero. Inside the block each port has a register next to its pin.

============================  =========  ===================  ==============  ==============
Ports                         Clock      External delay (ns)  Internal at     Internal at
                                                              200 MHz (ns)    176 MHz (ns)
============================  =========  ===================  ==============  ==============
``bm_data``, ``bm_valid``     ``clk_h``  4.5                  5.159           6.523
``bm_ready``                  ``clk_h``  4.5                  5.159           6.523
``stg_pos``, ``stg_valid``    ``clk_q``  11.4                 7.918           10.646
``dfl_track``, ``dfl_valid``  ``clk_q``  10.2                 9.118           11.846
``lnk_*``, ``*_phase``        ``clk_f``  3.1                  1.729           2.411
``phase_sync``                ``clk_f``  3.1                  1.729           2.411
APB and ``irq``               ``pclk``   8.0                  11.400          11.400
============================  =========  ===================  ==============  ==============


Clock gates
===========

The banks listed in *Judith-BSF specification*, section Power, take their
clock through ``bsf_clock_gate``, a wrapper around the kit's test-enabled
gate ``sg13g2_slgcp_1``. Its latch is open while the clock is low, so the
enable must settle before the rising edge, and the gated clock is the input
clock ANDed with the latched enable. The test enable of every gate is
``scan_en``, so every gated register takes every ``scan_clk`` edge in the
shift mode. There are 253 gates: 91 on ``pclk``, 63 on ``clk_q``, 83 on ``clk_h``
and 16 on the packer's ``clk_f`` capture branch.

=====================  =========  ===================================
Enable                 Clock      Launched by
=====================  =========  ===================================
Register write         ``pclk``   APB inputs and ``apb_pready``
Commit start           ``pclk``   APB inputs and the commit handshake
Epoch changed          ``pclk``   ``bsf_sync2`` output and its copy
Request edge           ``clk_q``  ``bsf_sync2`` output and the acknowledge
``clk_q`` apply        ``clk_q``  estimator state and the frame toggle
``clk_h`` apply        ``clk_h``  stripe buffer sequencer
Second entry load      ``clk_h``  ``bm_valid`` and the skid buffer state
Overhead slot          ``clk_h``  stripe buffer sequencer and slot tags
Stripe start           ``clk_h``  stripe open flag and its packer copy
Capture phase          ``clk_f``  replica divider
=====================  =========  ===================================

No gate sits on a divider, a phase register, a reset synchronizer, a
synchronizer stage or an SRAM clock. Every gated register has an
asynchronous reset or none, so a reset of one domain clears it with its gate
closed. A gate whose registers have a reset is also open while that reset is
asserted, so they take the reset at every clock edge as well, like the
ungated registers. Without this, a simulation in which the synchronized reset
starts low gives the gated registers no reset edge at all (the register test
read ``MARGINS`` as 0). The frame underrun count's clear at an overhead slot
is part of its enable.

Gates in the trees
------------------

Each gate drives at most eight registers through a leaf buffer of its own
(``sg13g2_buf_8``), since the gate's single drive strength cannot reach eight
registers spread over 80 um within the clock slew limit. The tree stage places
the gate and its leaf buffer in the middle of the registers. The tree builder
treats the gate's clock pin as a register and hangs it on one of its leaf
buffers, which would leave the gated registers a gate and a leaf buffer later
than their neighbours. After the tree each gate therefore takes its clock
from the root net of its tree instead, through a feed buffer
(``sg13g2_buf_16``) shared by at most eight gates near each other, and a tree
buffer left without loads is removed. A feed, a gate and its leaf buffer take
about as long as the builder's three or four levels. A clock buffer that
then drives more than eight loads has them split behind buffers of its own.
The leaf balancing that follows treats a gate's leaf buffer like any leaf:
an early gate's registers get a leaf buffer with delay cells below the gate,
which only toggle while the gate is open. The insertion targets, the skew
limit and the crossing limit count the gates and every cell below them. The
capture payload's gates hang on the capture branch, whose root padding takes
up their delay.

Enable timing
-------------

A gate's clock pin arrives one tree level earlier than its registers' clock
pins, so its enable has about a gate delay less than a register's data. Every
enable comes from a register of the same clock (the register write and commit
enables also from the APB inputs, which have 8.0 ns of the 20 ns ``pclk``
period outside the block, and the second-entry load from ``bm_valid``, with
4.5 ns of the ``clk_h`` period). The gating check is a setup and hold check like any
other in sign-off, in both modes and at both corners. The enable's hold is
against the same rising edge at the gate's clock pin, which arrives before the
launching register's clock in most cases, so hold at the gate is easy.

In the shift mode ``scan_en`` is held at 1 by case analysis. OpenSTA still
passes the gated clock through ``sg13g2_slgcp_1`` with its test enable held
at 1 (checked on a two-flop netlist with OpenSTA 3.1.0), so the flow's shift
sessions time the gated registers like the others. It passes no edge once
the enable is held constant too, so the shift constraints hold only
``scan_mode`` and ``scan_en``, never an enable.

Simulation
----------

The gate's latch is unknown until the clock's first low phase. The benches
start every clock low, so each latch has taken its enable before the first
rising edge. In RTL simulation the kit cell's model stands for the gate, and
the gated clock changes in the same time step as its input clock, before any
register updates, so a register behind a gate samples the same values as one
on the free clock.


Test mode
=========

In the shift mode ``scan_mode`` and ``scan_en`` are held at 1, every clock is
``scan_clk`` at 25 MHz and the dividers are bypassed. In the functional mode
both are held at 0. There are eight scan chains, stitched by placement, with
their ports (``scan_in[7:0]``, ``scan_out[7:0]``) declared in the RTL.
Falling-edge flops are stitched at the head of their chains. A chain that
passes from one clock tree to another gets a lockup latch, and no chain ends
on the first stage of a synchronizer.
