01: first full synthesis at four lanes
======================================

The whole design was synthesized with four cost lanes and taken through placement, without setup repair.
Synthesis gave 38,200 cells and 9,134 registers, against the planned 48,000.
Placed setup slack was -233 ps with a TNS of -18.5 ns, and hold -33 ps before any hold repair.

The lane count is set within 3 to 6 to come nearest 48,000 cells.
Unit synthesis gave about 22,400 cells for the search at four lanes and 30,100 at six, so six lanes were expected near 46,000, and five near 42,000.
The next run uses six lanes.

The worst paths ran from the accumulator read data to the BIST compare and from the propagation unit to the accumulator address and write-data pins.
Neither had been buffered, because this run did no setup repair.
