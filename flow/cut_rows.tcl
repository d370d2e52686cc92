# Rows are cut 4 um clear of the macros above and below them. The far edge of the 256x64 SRAM
# has its n-well close to its boundary, and a row 2 um away broke the kit's n-well spacing (NW.b1).
cut_rows -halo_width_x 2 -halo_width_y 4
