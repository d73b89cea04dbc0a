# Slice clock tree options of laypnr

# Bound the whole skew, routing reserve included, to the port registers'
# window, and aim the clock-pin slew at the sign-off limit at the slow corner.
# laypnr's tree builder otherwise spends skew on timing.
SLICE_CTS_ARGS := -max_skew 30 -max_slew 60
