# The top's M7 supply straps, which both levels share: the top draws them, and the partition's
# supply-pin abstract is cut for the places where they cross its M6 straps. Lengths in um.
#
# Each pair is a VSS strap and, one width and one spacing east of it, a VDD strap. The pairs repeat
# at top_strap_pitch, and the partitions' origins stand a whole number of pitches apart
# (157.68 um = 15 pitches), so that every placement, mirrored rows included, sees its crossings at
# the same places of its own outline, to within the half track that snapping to the routing grid
# moves a strap.
set top_strap_width 0.544
set top_strap_spacing 0.544
set top_strap_pitch 10.512
# centre of a VSS strap in a partition's frame; 14 pairs then stand centred over the partition's
# M6 straps (0.54 to 148.932 um), about 5 um inside both ends
set top_strap_phase 5.864
