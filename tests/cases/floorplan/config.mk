# Routing limit of a small hand-made floorplan for the check's own tests
export MAX_ROUTING_LAYER = TopMetal1
