Run 03: the plan's floorplan at LANES = 2
=========================================

With LANES = 2 (101,654 cells, commit ``6d33c10``) the 3:2 outline at 62%
utilization gives a die of 269.9 x 181.3 um. Detailed placement stopped:

::

   [WARNING DPL-9521] Inside the die check failed (2).
    g_lane\[0\].u_lane.g_bank\[3\].u_bank.u_macro
    g_lane\[1\].u_lane.g_bank\[3\].u_bank.u_macro
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Four banks stacked from the south edge need 187.2 um, more than the core's
height of about 177 um. The outline and the utilization are requirements, so
the bank arrangement changed: each lane's banks stand in two columns of two
(93.6 um) on both sides of the lane's logic channel, the west column mirrored
so that every bank's pins face the channel.
