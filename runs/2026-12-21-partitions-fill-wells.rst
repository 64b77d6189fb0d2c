Partitions: rows left unfilled under the hold-buffer room
=========================================================

A check of the admission's GDS and database (sign-off groups grid, macros,
drc and lvs, run adm-4) passed grid, macros and drc, and failed one item of
lvs::

   fail wells: 62 n-wells reach no tap (fill every row): 31.617,31.59 um,
   31.617,31.05 um, 31.617,30.51 um, 31.617,7.29 um, 31.617,4.59 um and 57 more

Every row had a tap at both ends. The rows in the channel between two pairs
of register files had two gaps with no cell and no filler, at x = 29.22 to
31.22 um and 32.00 to 34.00 um: exactly the partial placement blockages that
the floorplan puts in front of each pin edge to keep room for the hold
buffers. Fill leaves a blockage alone even where it is partial, so the cells
between the two gaps sat on an n-well piece that reached neither tap.

The final stage now removes the placement blockages before it fills the
rows; they have done their work by then.

=======================  ======  ======
figure (admission)       adm-4   adm-5
=======================  ======  ======
untied n-wells           62      0
filler cells             8,589   18,051
=======================  ======  ======

Both partitions were then run through sign-off's grid, macros, drc and lvs
groups together with the layout groups (adm-5, slc-4), and every group
passed. The drc deck ran on all of the admission and on 36 of the slice's 126
windows; it left 8,761 and 18,233 markers in the rules that stock blocks
break too, which it does not judge. The register files have no layout and
were taken as their LEF pins in both decks.
