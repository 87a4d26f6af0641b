# Global and detailed routing

# Crowding Metal2 slows detailed routing most, so it gives up the most
# capacity at global route.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set macro_metal5_adjustment 0.9
