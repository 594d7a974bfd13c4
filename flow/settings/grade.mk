# Speed grade of the layout stages

# Synthesis, placement, the tree stage, routing and the repair after routing all time the design at
# the 100 MHz grade, the shorter of the two that the one layout is signed off at. The constraints
# take it through CORE_PERIOD; a sign-off run sets its own grade.
LAYOUT_CORE_PERIOD := 10.0
