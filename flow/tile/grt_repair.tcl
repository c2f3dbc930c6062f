# The repair on global-route parasitics aims 20% inside every slew limit,
# so that nets whose routed length exceeds the estimate stay under it. The
# first route of the second outline left a BUFx10 net of 86 loads at
# 334.9 ps at FF, which no threshold swap of its driver brought under 320 ps.
set ::env(SLEW_MARGIN) 20
