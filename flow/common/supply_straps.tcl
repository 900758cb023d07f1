# The top's M7 supply straps, which both levels share: the top draws them, and the partition's
# supply-pin abstract is cut for the places where they cross its M6 straps. Lengths in um.
#
# Each pair is a VSS strap and, one width and one spacing east of it, a VDD strap. The pairs repeat
# at top_strap_pitch, and the partitions' origins stand a whole number of pitches apart
# (165.888 um = 16 pitches), so that every placement, mirrored rows included, sees its crossings at
# the same places of its own outline. The pitch is 162 tracks of the 64 nm M7 grid, so every strap
# stands at the same offset from the grid, and 16 pitches are 384 steps of the 0.432 um grid on
# which the site, M3 and M5 tracks of both levels line up.
set top_strap_width 0.544
set top_strap_spacing 0.544
set top_strap_pitch 10.368
# centre of a VSS strap in a partition's frame, on an M7 track for the partitions' origins; 15
# pairs then stand over the partition's M6 straps (0.54 to 157.14 um), about 4.9 um inside both ends
set top_strap_phase 5.744
