# Placeholder until the derivative has a routed layout. scripts/power_sources.py
# then writes the feed points on its TopMetal1 straps (make feed-points
# DESIGN=edelweiss_uhd). The early run judges no static IR drop; a whole run
# reads this file without feed points and feeds the grid over all its straps,
# which is no IR sign-off.
[power]
