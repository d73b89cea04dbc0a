# Slice clock tree options of laypnr

# Bound the skew to the slice's share of the tile's 30 ps, and aim the
# clock-pin slew at the sign-off limit at the slow corner. laypnr's tree
# builder otherwise spends skew on timing: at 30 ps it left the slice's
# registers 21 to 27 ps apart once the memories' clock gates were on the tree.
SLICE_CTS_ARGS := -max_skew 15 -max_slew 60
