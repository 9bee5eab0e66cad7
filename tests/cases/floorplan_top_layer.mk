# Bad input for the floorplan check: signal routing allowed onto TopMetal2
export MAX_ROUTING_LAYER = TopMetal2
