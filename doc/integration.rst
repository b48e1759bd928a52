Integration notes
=================

Sabine-CORR is delivered as one hard block, ``sabine_corr``, for the lidar
SoC's top level. It holds four instances of the hardened partition
``corr_quad`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, on a
3,200 x 1,690 um die in sky130 with the sky130_fd_sc_hd cells. The ports,
protocols and registers are specified in the interface notes
(``doc/interface.rst``).

Hand-off views
--------------

``make handoff`` rebuilds every view from the repository and copies them
into ``build/handoff/``.

==============================  ================================================
File                            Content
==============================  ================================================
``sabine_corr.gds``             the block, with the partitions' and SRAMs'
                                layouts merged
``sabine_corr.lef``             abstract for the SoC's floorplan, pins on met2
                                at the north edge, obstructions up to met5
``sabine_corr_<corner>.lib``    timing views at ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, written one corner a session
``sabine_corr.v``               final netlist with the partitions as modules
``corr_quad.v``                 the partition's final netlist
``<level>_<corner>.spef``       extracted parasitics of each level
``sabine_corr.<mode>.sdc``      constraints of the modes ``func`` and ``shift``
``pin_order.txt``               the north-edge pin order, west to east
``corr_quad_budgets.toml``      the partition's port budgets
==============================  ================================================

The partition's views (LEF, Liberty at each corner, GDS, netlist and SPEF)
are in ``build/corr_quad/views`` and ``build/corr_quad/results`` and go with
the hand-off for flat timing.

Pins
----

Every signal pin is on the north edge, in the order of the floorplan notes
(``doc/floorplan.rst``, Pins), which follows the TDC array's columns:
lanes 0 and 1, the clock, reset and test pins, lanes 2 and 3, the readout,
lanes 4 and 5, the register port, lanes 6 and 7. The pad ring and the
laser driver hold the other three sides, which carry only the supply.

Clock and timing
----------------

- ``clk`` is 78.125 MHz (12.8 ns), the TDC reference divided by eight. In
  shift mode it runs at 25 MHz (40 ns).
- Every port budget counts from the mean clock arrival at the block's port
  registers: event lanes 5.1 ns, register port 5.8 ns, readout 6.4 ns, input
  and output, with a driver of ``sky130_fd_sc_hd__buf_2`` and a 15 fF load.
  Scan ports have 6.4 ns in ``func`` and 20 ns in ``shift``.
- The SoC sees the block's clock insertion delay in the Liberty views and
  must launch and capture the port signals against it.
- ``ro_ready`` reaches the readout skid buffer's load enables directly, so
  the SoC may drop it in any cycle without losing a beat.

Reset and modes
---------------

- ``rst_n`` asserts asynchronously and is released inside the block two
  edges after the pin rises. The TDC array must be reset together with the
  block, so that every lane starts at zone 0 of a new frame.
- Software loads the code (``CODE``), the centers (``ZONE_SEL`` and
  ``ZONE_DATA``) and ``THRESHOLD``, then sets ``CTRL.enable``. The block
  clears its banks for 512 cycles after reset and arms no zone before both
  are done.
- ``scan_en`` and ``test_mode`` are both 0 in function. In shift both are 1,
  and ``test_mode`` takes the reset straight from the pin. With
  ``test_mode`` at 1 and ``scan_en`` at 0 (capture) the block works as in
  function, and ``rst_n`` resets every register directly. Ten chains:
  ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 7 in the partitions
  (``u_quad(i/2)``) and chains 8 and 9 in the top.

Power
-----

- One supply pair, ``VDD`` and ``VSS``, at 1.8 V. The block's grid is met4
  and met5 and is fed from the pad ring at the west, south and east edges,
  at the points listed in ``build/sabine_corr/power_sources.toml``.
- The static IR-drop budget of 3% per rail is shared: 2.0% for the top's
  grid and 1.0% inside a partition.

Metal fill
----------

The block's GDS holds no metal fill. Its metal density over the whole die is
at most 24.8% on met1 and 13.5% on met2 to met5, within the kit's density
deck, and the partition's at most 30.4% (``doc/checks.rst``). Fill is left to
the chip's finishing. Fill adds coupling capacitance that the block's views
and SPEF do not hold, so the block's timing should be checked again on the
filled layout.

Figures that rest on typical-only SRAM models
---------------------------------------------

The SRAM macro ships only a typical Liberty view (tt, 1.8 V, 25 C). Sign-off
times it at the slow and fast corners with that view and a 10% derate, so
these figures are estimates:

- setup and hold slack on every path into or out of an SRAM: the bank
  request registers to the address, mask and data pins, port 1's read data
  to its read register, and the one-cycle add from the read register to
  ``din0``;
- the fixed latency's timing closure at edges 2 to 6 of the drain and the
  flush (the cycle counts themselves are exact);
- the SRAMs' share of power and IR drop, which is taken as 6 mW for each
  macro at full activity.
