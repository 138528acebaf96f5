Static drop over the gearbox
============================

The second whole sign-off run failed only its drop check, on the routed block of commit 2d60f35 at 109.72 mW of workload power::

   fail drop/VDD: 2.6089 % (at most 2), 18.3 mV at u_gearbox.g_bank[3].u_bank.u_ram (30.9, 70.944)
   fail drop/VSS: 2.3229 % (at most 2), 16.3 mV at u_gearbox.g_bank[3].u_bank.u_ram (30.9, 70.944)

Cause
-----

The gearbox regfiles draw far more than their 1.5 mW in the limits file. The power check adds that figure to the Liberty internal power of each bank, so every ``fakeregfile_64x64`` came to 7.7 mW (11 mA at 0.7 V). The eight banks stand in pairs in two abutting columns between x = 18.36 and 35.08 um, and together take 61.6 mW, more than half the block.

We followed that current down from the M9 pins through the segment currents of the run (``ir/VDD.current.csv``) over bank 3, the east one of the second pair. It is spread over every layer rather than stuck at one. M9 was fed on straps 21.6 um apart, so M8 rows near the bank carried up to 6.1 mA and each M7 strap ran up to 10.8 um from its nearest M8 feed. The two M7 straps beside the bank (x = 25.85 and 36.65 um) then handed up to 2.7 mA to a single M6 strap through one six-cut V6 array. The M6 straps over the bank reach its M4 supply bars only through the three 0.12 um M5 straps that cross it, with two-cut vias at both ends: up to 1.0 mA went through one V5 via and up to 0.46 mA through one V4 via. At 11.8 ohm a cut, that V5 via alone drops about 6 mV. The standard cells of the west columns share the same M8, M7 and M6 paths, which is why they sat at 7 to 10 mV while the east half stayed under 5 mV.

Fix
---

Two settings of the power grid section changed, and ``flow/pdn.tcl`` is unchanged:

* M5 straps are 0.216 um wide instead of 0.12 um, the next width that the kit's M5 width table allows (0.24 um is not legal there). Every V5 via now has four cuts, and the rail stacks get six V2 and four V3 cuts. The offset moved by 0.048 um, so each VDD strap stays centred on its old track.
* M8 and M9 straps run at a 10.8 um pitch instead of 21.6 um. Neither layer carries signals, so this costs no routing. Each M7 strap is now fed every 10.8 um, and the block has 14 supply pin shapes on M9 for each net instead of 7.

Over bank 3 the busiest M8 segment now carries 2.5 mA, the busiest V6 array 2.0 mA and the busiest V5 via 0.85 mA, spread over twice the cuts.

A second trial also halved the M6 pitch to 2.7 um. It reached 1.13% on VDD and 0.97% on VSS, but took 17% of the M6 routing resource and raised the share of the die above what the detailed router can fill to 2.7% (1.5% with the change we kept). We kept the lighter change, which already meets the 1.7% we aim for. Halving the M6 pitch is the next step if the banks' power grows.

Results
-------

The trial was built from the floorplan with ``make gds`` and judged with ``signoff run signoff/lenana_txf.toml --only power,ir`` and then ``--only routing,drc,grid,slack``. In the "before" column the power, drop and sign-off slacks are those of the second sign-off run. Its routing and final-stage figures come from the current netlist laid out with the old grid, since only the new grid differs between the two layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Workload power (mW)
     - 109.72
     - 109.81
   * - Drop on VDD
     - 2.61% (18.3 mV)
     - 1.57% (11.0 mV)
   * - Drop on VSS
     - 2.32% (16.3 mV)
     - 1.38% (9.66 mV)
   * - Worst place on VDD
     - ``u_gearbox.g_bank[3]`` (30.9, 70.944)
     - ``u_gearbox.g_bank[5]`` (30.9, 116.832)
   * - Worst place on VSS
     - ``u_gearbox.g_bank[3]`` (30.9, 70.944)
     - ``u_gearbox.g_bank[3]`` (30.9, 70.944)
   * - Global route overflow (tracks)
     - 0
     - 0
   * - Router DRC markers
     - 0
     - 0
   * - M5 and M6 routing resource (tracks)
     - 820,341 and 627,595
     - 753,395 and 627,595
   * - WNS at SS, final stage (ps)
     - +102.9
     - +86.6
   * - Hold, final stage (ps)
     - +7.5
     - +10.9
   * - Setup and hold at sign-off (ps)
     - +96.7 and +10.0
     - +98.2 and +6.9

The after run reported::

   drop/VDD: 1.5666 % (at most 2), 11 mV at u_gearbox.g_bank[5].u_bank.u_ram (30.9, 116.832)
   drop/VSS: 1.3793 % (at most 2), 9.66 mV at u_gearbox.g_bank[3].u_bank.u_ram (30.9, 70.944)

The drop check still failed its pending item (``nothing fails under the pending row lenana_txf:ir: remove the row``), because the pending list holds the drop as open. That row must go together with this change.

Not checked
-----------

Only the power, ir, routing, drc, grid and slack checks were run on this layout, together with ``make check-floorplan``. All of them passed, apart from the pending item above. The DRC deck ran on 61 of the die's 304 windows, as it does by default. LVS, the electrical and clock checks and the hand-off views were not run again, and the LEF abstract now has twice the M8 and M9 pin shapes. The drop is static at the workload's average power, so peak current and current density were not judged.
