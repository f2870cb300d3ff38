Peahen-CMP integration notes
============================

Peahen-CMP sits on the write path of the tape drive controller between the host protocol block on its
west edge and the buffer manager on its east edge. The AXI4-Lite interconnect and the chip clock
generator meet it on the north edge, and the test controller on the south edge. It is delivered as one
hardened block on a 2:1 outline of 2,086.56 x 1,043.28 um, fixed at RTL freeze. These notes state what the
chip must provide and what it can assume. Port behaviour is stated in the Peahen-CMP interface
specification, and the block's design in the Peahen-CMP specification.

Clocks
------

The chip supplies three clocks. clk_ctl is generated inside the block and never leaves it.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - relation
   * - clk_core
     - 137.5 MHz
     - chip clock generator
     - main clock, divided by 2 inside for clk_ctl
   * - clk_host
     - 125 MHz
     - host protocol block's clock
     - asynchronous, may stop at a link drop with rst_host_n asserted
   * - clk_buf
     - 100 MHz
     - buffer manager's clock
     - asynchronous, stops for DRAM self-refresh after a stop handshake

In ``shift`` every clock port runs at 25 MHz. Insertion delay inside the block is at most 2.7 ns on every
clock, and skew at most 0.5 ns on clk_core and 0.6 ns on the others.

The ``shift`` constraints time the three clocks together for setup but check no hold between them. Every
scan chain stays on one clock, so no shift path crosses between clocks. A path that does cross ends either
at a functional input that scan_en deselects or at the first stage of a synchronizer, which is in no chain.
The reset ports are bounded by set_max_delay of 7.0 ns in both modes.

Virtual clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets are referred to virtual clocks that stand for each neighbour's launching or capturing clock,
as described in Virtual Clocks & I/O Timing Budgets, section Referencing I/O Delays to a Virtual Clock. A
virtual clock carries the neighbour's insertion delay as its source latency, which is the usual way to
model an outside register's clock (Use of clock in SDC style IO constraints for FPGAs).

.. list-table::
   :header-rows: 1

   * - reference clock
     - period
     - ports
     - source latency
   * - vclk_host
     - 8.0 ns
     - west
     - mean arrival of clk_host at the block's west port registers
   * - vclk_buf
     - 10.0 ns
     - east
     - mean arrival of clk_buf at the block's east port registers
   * - vclk_ctl
     - 14.5454 ns
     - north, AXI4-Lite and interrupts
     - mean arrival of clk_ctl at the block's north port registers
   * - clk_core
     - 7.2727 ns
     - ctl_phase
     - mean arrival of clk_core at the ctl_phase register

The neighbour's insertion delay is taken equal to the block's own mean arrival at its port registers. The
chip's clock tree must therefore deliver each neighbour's clock to the neighbour's port registers at the
same time as the block's clock reaches the block's port registers. A difference moves the port timing one
for one. A neighbour clock that arrives later takes setup margin from the block's inputs and hold margin
from its outputs by the same amount, and an earlier one does the reverse. The block's mean arrivals are
reported with the hand-off views and change with every routed database.

Port budgets
------------

A budget is the neighbour's share of the period, from the virtual clock's edge to the block's pin for an
input and from the pin to the neighbour's capture for an output. The block keeps the rest less the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - neighbour's share
     - block's share
   * - west
     - s_axis_*
     - vclk_host, 8.0 ns
     - input 0.4 ns min and 3.2 ns max, output 3.2 ns
     - 4.55 ns
   * - east
     - m_axis_*, buf_stop_req, buf_stop_ack
     - vclk_buf, 10.0 ns
     - input and output 5.0 ns
     - 4.70 ns
   * - north
     - s_axil_*, irq_stop, irq_error
     - vclk_ctl, 14.5454 ns
     - input and output 6.5 ns
     - 7.65 ns
   * - north
     - ctl_phase
     - clk_core, 7.2727 ns
     - output 3.25 ns
     - 3.82 ns
   * - south
     - test_mode, scan_en, scan_in, scan_out
     - shift clocks, 40 ns
     - input and output 10.0 ns
     - 29.6 ns

The west inputs must not change earlier than 0.4 ns after the host block's clock edge. The east
neighbour is across the die, so its 5.0 ns covers the chip's buffered route as well as its own register.

Every port is registered inside the block with no logic between the pin and the register. The timing
assumes the drivers and loads below. The driver applies to inputs and the load to every port, and a chip
route that exceeds them must be buffered by the chip.

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load
   * - clk_core, clk_host, clk_buf
     - sg13g2_buf_8
     - 10 fF
   * - rst_core_n, rst_power_n, rst_host_n, rst_buf_n
     - sg13g2_buf_4
     - 10 fF
   * - west, north and south signals
     - sg13g2_buf_4
     - 10 fF
   * - east signals
     - sg13g2_buf_4
     - 20 fF

ctl_phase
---------

The interconnect divides clk_core for itself to make its half-rate clock. ctl_phase, a clk_core register
output of the block, is high in the clk_core cycle that ends with a rising edge of the block's clk_ctl.
The interconnect aligns its divider to it, so that its own half-rate clock rises at the end of every
clk_core cycle in which ctl_phase is high. It samples ctl_phase on clk_core and, when its divider is one
cycle off, holds the divider for one clk_core cycle.

The divider is held only while rst_power_n is asserted and runs through every core reset, so the
interconnect aligns once after power-up and must not start an AXI4-Lite access before it has. With its
clock one clk_core cycle off, every AXI4-Lite path would have about 0.37 ns inside the block instead of
7.65 ns, and sign-off of the block alone would not show it.

Resets
------

rst_core_n, rst_power_n, rst_host_n and rst_buf_n are active low, assert asynchronously and are released
through synchronizers inside the block. The internal tree takes care of release timing, so the chip's reset
nets need no timing of their own beyond the drivers above.

rst_power_n is the power-up reset. It must be asserted at power-up, while the AXI4-Lite interconnect and
the buffer manager are held in reset too, because only rst_power_n clears the block's outstanding AXI4-Lite
flags and the east side's record state. It may be asserted again only when the chip resets those
neighbours with the block. rst_core_n, rst_host_n and rst_buf_n may be asserted at power-up or not, and
asserted together in operation they act as each does alone. The resets may be released in any order once
the clocks run. The block starts to take host data only after each of these has happened:

1. rst_power_n and rst_core_n are released and clk_core has run, which releases clk_ctl and the AXI4-Lite
   port.
2. clk_host and clk_buf have run after the core reset, which realigns the FIFOs and clears
   STATUS.REALIGN.
3. rst_host_n is released and the core has reopened the host side.
4. Software has set CTRL.ENABLE.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what the neighbours see
   * - rst_core_n
     - Everything in flight in the block is lost, and the history restarts. Each port takes the reset on
       the third edge of its own clock after the assertion and works as before until then, so every
       handshake counts alike on both sides. The AXI4-Lite port closes on that clk_ctl edge and answers
       again at most 16 clk_core cycles after the release, even with clk_host or clk_buf stopped, and an
       access that was accepted and not answered by that edge is answered with SLVERR after it. clk_ctl
       and ctl_phase run on. The host stream stays stalled until clk_host and clk_buf have both run and
       the FIFOs are realigned. The host may then finish a record that it was sending, whose beats are
       taken and discarded. The buffer manager receives the words loaded before that clk_buf edge, the one
       presented then and, if a record was open on the output, one abort word. Records that were wholly
       inside the block leave no trace on the output, so the chip must treat a core reset as the loss of
       every record not yet delivered.
   * - rst_host_n
     - Link drop. clk_host may stop with its reset asserted, and rst_host_n may be released before or after
       clk_host runs again. The core emits every record whose end was committed, ends a cut record with an
       abort word and counts it, and reopens the host side after that. A TLAST beat accepted fewer than
       three clk_host edges before the drop counts as cut. A pulse shorter than a clk_core period is taken
       as a drop.
   * - rst_buf_n
     - m_axis_tvalid falls on the third clk_buf edge after the assertion, and buf_stop_ack is cleared, with
       rst_core_n asserted or not. A transfer completed before that edge counts. No word is lost or
       repeated, and the stream resumes with the first word that was not transferred. rst_buf_n does not
       reset the block's record state, so an abort word owed by a core reset still follows.

test_mode and scan_en are held low in functional operation. In test mode each reset port drives its
domain directly, and while scan_en is high every reset inside is held released.

Buffer stop handshake
---------------------

clk_buf may stop only after the block has acknowledged a stop. buf_stop_req and buf_stop_ack are levels
on clk_buf.

1. The buffer manager raises buf_stop_req.
2. The block completes the block that it is transferring, through its TLAST word, including one whose
   first word is already presented. It then holds m_axis_tvalid low and raises buf_stop_ack.
3. Once it sees buf_stop_ack high, the buffer manager may stop clk_buf. The block shows the stop in
   STATUS.STOPPED and IRQ_STATUS.STOP.
4. While clk_buf is stopped the core fills the output FIFO to within five words of full and stalls, the
   input FIFO then fills, and s_axis_tready falls. The AXI4-Lite port keeps working.
5. The buffer manager restarts clk_buf and then lowers buf_stop_req. buf_stop_ack falls on the first
   clk_buf edge at which buf_stop_req is low, and words flow again from the next edge.

A worst-case block is 144 words, so with m_axis_tready held high the acknowledge follows the request
within about 150 clk_buf cycles plus the crossing stages. Nothing in the clk_buf domain is reset by a stop,
and no word is lost or repeated across it.

Pins
----

Signal pins are 0.3 um wide and lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges. The table is written by scripts/pin_table.py from the LEF abstract of run 027. A bus gives the span from its lowest to its highest bit, in bus order.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - position (um)
   * - s_axil_bresp (2 bits)
     - output
     - north
     - Metal4
     - x 1779.36 to 1783.20
   * - s_axil_rresp (2 bits)
     - output
     - north
     - Metal4
     - x 1905.12 to 1908.48
   * - scan_out (20 bits)
     - output
     - south
     - Metal4
     - x 223.68 to 386.40
   * - buf_stop_ack
     - output
     - east
     - Metal3
     - y 166.74
   * - buf_stop_req
     - input
     - east
     - Metal3
     - y 175.56
   * - clk_buf
     - input
     - east
     - Metal3
     - y 184.38
   * - clk_core
     - input
     - north
     - Metal4
     - x 757.92
   * - clk_host
     - input
     - west
     - Metal3
     - y 525.84
   * - ctl_phase
     - output
     - north
     - Metal4
     - x 1688.64
   * - irq_error
     - output
     - north
     - Metal4
     - x 1692.48
   * - irq_stop
     - output
     - north
     - Metal4
     - x 1695.84
   * - m_axis_tlast
     - output
     - east
     - Metal3
     - y 481.32
   * - m_axis_tready
     - input
     - east
     - Metal3
     - y 490.14
   * - m_axis_tuser
     - output
     - east
     - Metal3
     - y 498.96
   * - m_axis_tvalid
     - output
     - east
     - Metal3
     - y 508.20
   * - rst_buf_n
     - input
     - east
     - Metal3
     - y 517.02
   * - rst_core_n
     - input
     - north
     - Metal4
     - x 1699.20
   * - rst_host_n
     - input
     - west
     - Metal3
     - y 534.66
   * - rst_power_n
     - input
     - north
     - Metal4
     - x 1702.56
   * - s_axil_araddr (8 bits)
     - input
     - north
     - Metal4
     - x 1706.40 to 1730.88
   * - s_axil_arready
     - output
     - north
     - Metal4
     - x 1734.24
   * - s_axil_arvalid
     - input
     - north
     - Metal4
     - x 1737.60
   * - s_axil_awaddr (8 bits)
     - input
     - north
     - Metal4
     - x 1740.96 to 1765.44
   * - s_axil_awready
     - output
     - north
     - Metal4
     - x 1768.80
   * - s_axil_wready
     - output
     - north
     - Metal4
     - x 2027.04
   * - s_axil_awvalid
     - input
     - north
     - Metal4
     - x 1772.64
   * - s_axil_bready
     - input
     - north
     - Metal4
     - x 1776.00
   * - s_axil_bvalid
     - output
     - north
     - Metal4
     - x 1786.56
   * - s_axil_rready
     - input
     - north
     - Metal4
     - x 1901.76
   * - s_axil_rvalid
     - output
     - north
     - Metal4
     - x 1911.84
   * - s_axil_wdata (32 bits)
     - input
     - north
     - Metal4
     - x 1915.68 to 2023.68
   * - s_axil_wstrb (4 bits)
     - input
     - north
     - Metal4
     - x 2030.40 to 2040.96
   * - s_axil_wvalid
     - input
     - north
     - Metal4
     - x 2044.80
   * - s_axis_tdata (32 bits)
     - input
     - west
     - Metal3
     - y 543.48 to 815.22
   * - s_axis_tkeep (4 bits)
     - input
     - west
     - Metal3
     - y 824.04 to 850.50
   * - s_axis_tlast
     - input
     - west
     - Metal3
     - y 859.32
   * - s_axis_tready
     - output
     - west
     - Metal3
     - y 868.14
   * - s_axis_tvalid
     - input
     - west
     - Metal3
     - y 876.96
   * - scan_en
     - input
     - south
     - Metal4
     - x 44.64
   * - scan_in (20 bits)
     - input
     - south
     - Metal4
     - x 53.28 to 215.52
   * - test_mode
     - input
     - south
     - Metal4
     - x 394.56
   * - s_axil_rdata (32 bits)
     - output
     - north
     - Metal4
     - x 1789.92 to 1897.92
   * - m_axis_tdata (32 bits)
     - output
     - east
     - Metal3
     - y 193.62 to 472.08
   * - VSS
     - inout
     - stripes over the core
     - TopMetal1
     - 29 shapes
   * - VDD
     - inout
     - stripes over the core
     - TopMetal1
     - 30 shapes

Power
-----

The block's supply pins, VDD and VSS, are its TopMetal1 stripes, 2.2 um wide every 75.6 um across the
core. Under them the block has its own grid of Metal5 straps and stripes (see the Peahen-CMP
specification, Floorplan). TopMetal2 is left to the chip, which connects its straps down to the stripes
with TopVia2 wherever they cross. The block uses no TopMetal2 shapes and routes signals only up to Metal5.
The netlist with supply pins (peahen_cmp.pg.v) connects every cell to VDD and VSS for the chip's LVS.

Static IR drop inside the block is held to 3% of each rail, 36 mV at 1.2 V, measured from its supply pins.
The chip grid's drop from the pads down to those pins adds to it, so the chip must budget its own share so
that the sum stays within the chip's limit. Sign-off measured 1.33 mV on VDD and 1.20 mV on VSS (0.11%
and 0.10%) at 81.3 mW in run 018, with every stripe fed at its full length. A chip grid that reaches the
stripes only at its TopMetal2 straps adds the drop along each stripe between them, which the block's
figure does not include.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into build/handoff, and
``make handoff-views`` does the same from a database that is already built. MANIFEST.tsv in that folder
lists each file with its kind, corner or mode, SHA-256, commit and run.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - peahen_cmp.gds
     - full layout of the block
   * - peahen_cmp.lef
     - abstract: outline, signal pins on their edges and layers, VDD and VSS on the TopMetal1 stripes,
       obstructions on Metal1 to Metal5 and TopMetal1 with each pin cut out, nothing on TopMetal2
   * - peahen_cmp.v
     - final netlist with the scan chains stitched
   * - peahen_cmp.pg.v
     - the same netlist with VDD and VSS ports and supply pins on every cell, for the chip's LVS
   * - peahen_cmp_slow.lib, peahen_cmp_typ.lib, peahen_cmp_fast.lib
     - timing model in ``func`` at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C) corners, each written in a session that loads that corner alone
   * - peahen_cmp_slow.spef, peahen_cmp_typ.spef, peahen_cmp_fast.spef
     - parasitics of the final database at the same corners (extracted RC scaled by 1.12, 1.0 and 0.88)
   * - peahen_cmp.func.sdc, peahen_cmp.shift.sdc
     - the block's constraints by mode, with the virtual clocks' source latencies as numbers from the
       final database (late from the slow corner, early from the fast), readable by any SDC reader
   * - regression.rst
     - the stop and restart regression and every other testbench run on the final netlist, with their
       counts, seeds and verdicts

The typical model and SPEF are for estimates, such as the chip's typical power and timing. The block is
signed off at the slow and fast corners only, and its typical model rests on the kit's typical views of
the cells and SRAMs.

Timing model
~~~~~~~~~~~~

The model has an arc for every signal port that the block times in ``func``. The west, east and south ports
and the resets have arcs against their own clock pin. clk_ctl has no pin, so the AXI4-Lite ports and the
interrupts have their arcs against clk_core. Their values hold the whole insertion from the clk_core pin
through the divider and the clk_ctl tree, and they are valid at the clk_core edges on which clk_ctl rises,
which end the clk_core cycles with ctl_phase high (see ctl_phase above).

An AXI4-Lite transfer therefore takes two clk_core cycles at the block's pins, and the chip must say so
where it times the interconnect's half-rate clock against the model. It must also apply clk_ctl's setup
uncertainty of 0.40 ns on these paths instead of the 0.20 ns of clk_core. With the interconnect's clock
named ``clk_ctl_chip``, the lines are:

.. code-block:: tcl

   set_multicycle_path -setup -end 2 -from [get_clocks clk_ctl_chip] -to [get_clocks clk_core]
   set_multicycle_path -hold -end 1 -from [get_clocks clk_ctl_chip] -to [get_clocks clk_core]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_ctl_chip]
   set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_ctl_chip]
   set_clock_uncertainty -setup 0.40 -from [get_clocks clk_ctl_chip] -to [get_clocks clk_core]

The arcs are measured with the drivers and loads of the table in Port budgets, and the drivers' own delay
is left out, since the chip's timer adds it at the pins. Setup and hold values already contain the block's
5% on-chip variation, late data against an early clock. Clock-to-output delays are nominal, so the chip
must derate the model's cell delays (set_timing_derate -cell_delay) as it does its own, and must not
derate its timing checks. write_timing_model of OpenSTA writes arcs only against clocks defined on
ports, measures at an ideal slew on every pin and sets the derates aside. The model is
therefore that tool's output with every arc replaced by one that flow/handoff_model.tcl measures on the
final database, and only the tool's ports, pin capacitances and clock tree paths are kept.

The ports below have no arc, for the reason given.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - reason
   * - clk_core, clk_host, clk_buf
     - both
     - clock pins, with clock tree paths
   * - scan_en, test_mode
     - both
     - held low in ``func``
   * - s_axil_araddr[1:0], s_axil_awaddr[1:0], s_axil_wdata[31:3], s_axil_wstrb
     - both
     - not connected, since the registers ignore these bits
   * - s_axil_bresp[0], s_axil_rresp[0]
     - both
     - tied low
   * - scan_in, scan_out
     - setup
     - timed in ``shift`` only
   * - rst_core_n, rst_power_n, rst_host_n, rst_buf_n
     - hold
     - asynchronous assertion, with release through the block's synchronizers

``make model-readback`` reads the model of each corner into a one-instance top and times it under the
block's own port budgets, with clk_ctl's lines replaced by those above. Each virtual clock gets the mean
arrival that the netlist gives, and a budget referred to a register inside the block (ctl_phase and the
scan ports) is referred to a virtual clock whose early and late source latency are that register's clock
arrivals. It then times the hand-off netlist with its SPEF in the same way and compares the worst setup
and hold slack of every port. The check fails on a port that the model lacks and on a difference beyond
20 ps that scripts/model_readback.known does not list with its cause and bound.

The check passes on the release 1.2 layout at the slow and fast corners (run 018) and at the typical
one, added in run 019. Every port is in the model, every difference beyond 20 ps is listed, and the
largest unlisted differences are 18.6 ps at the slow corner and 16.5 ps at the typical one (s_axil_wvalid
hold), and 19.9 ps at the fast one (scan_in[15] hold, which the list would also cover).

.. list-table::
   :header-rows: 1

   * - corner
     - slacks compared
     - within 20 ps
     - listed
     - untimed in both, listed
   * - slow
     - 321
     - 295
     - 26
     - 131
   * - typical
     - 321
     - 295
     - 26
     - 131
   * - fast
     - 321
     - 296
     - 25
     - 131

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - model minus netlist, slow (ns)
     - typical (ns)
     - fast (ns)
   * - ctl_phase
     - setup, hold
     - -0.182, -0.151
     - -0.119, -0.091
     - -0.082, -0.060
   * - scan_out (20 bits)
     - hold
     - -0.078 to -0.151
     - -0.052 to -0.093
     - -0.037 to -0.066
   * - scan_in (3 bits at slow and typical, 2 at fast)
     - hold
     - -0.029 to -0.045
     - -0.025 to -0.041
     - -0.024 to -0.036
   * - rst_host_n
     - setup
     - +0.033
     - +0.029
     - +0.025

ctl_phase and the scan ports differ because their budgets are referred to a register on their clock's tree. The netlist credits
the derate of the tree that the launching and the reference register share (clock reconvergence
pessimism), and a model, whose tree is hidden behind one pin, cannot. The model is pessimistic by that
amount. The other listed difference comes from the port driver. The model's pin capacitance is the whole
net's, lumped, while the netlist's driver sees the extracted RC net, so the sg13g2_buf_4 on the long
rst_host_n net is faster in the model. The same effect on the sg13g2_buf_8 of clk_core moves the
AXI4-Lite ports by about 20 ps, inside the bound on runs 016 and 018 and just over it on run 012's layout.
