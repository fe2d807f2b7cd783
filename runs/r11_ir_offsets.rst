r11: static IR drop at the eight strap offsets of a column
=========================================================

The die is 142.560 um tall, so a top grid of M8 straps every 20 um meets the instances of a column 2.56 um further north each time.
Runs r09 and r10 computed the drop for the assumed grid only (VDD straps at 10 + 20n um, VSS at 20 + 20n um).
Run r11 is ``make ir-offsets`` in the working checkout at commit c45f192, on the layout of r09, which equals r10's (the same LEF checksum, and the same figures in every report).
For each other offset it wrote the feed points with ``scripts/feed_points.py --offset``, copied the sign-off configuration with them, and ran only the sign-off's IR check.
Every run passed.

.. list-table:: Worst static drop, per cent of the supply (limit 2%)
   :header-rows: 1

   * - Straps north of the assumed grid (um)
     - VDD
     - VSS
     - Worst place
   * - 0 (r10)
     - 1.34
     - 1.60
     - the clock leaf of u_pred_b0
   * - 2.56
     - 1.48
     - 1.60
     - the clock leaf of u_pred_b0
   * - 5.12
     - 1.50
     - 1.47
     - the clock leaf of u_pred_b0
   * - 7.68
     - 1.57
     - 1.48
     - VDD at the read registers of u_pred_b0 near the south edge
   * - 10.24
     - 1.62
     - 1.58
     - VDD at the read registers of u_pred_b0 near the south edge
   * - 12.80
     - 1.54
     - 1.55
     - VDD at u_weight, VSS at the clock leaf of u_pred_b0
   * - 15.36
     - 1.40
     - 1.62
     - the clock leaf of u_pred_b0
   * - 17.92
     - 1.37
     - 1.61
     - the clock leaf of u_pred_b0

The worst instance of a column drops 1.62%, on VDD at 10.24 um and on VSS at 15.36 um, 0.02 points above the figure of the assumed grid.
The drop rests on the SRAMs' assumed power and is an estimate like the rest of the power figures.
