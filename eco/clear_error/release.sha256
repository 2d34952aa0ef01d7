f6e083417af29b1c59dc86e586ff815806684ffb0b89329bb926906982a7101c  build/eco/clear_error/flow/7_eco.def
1c233b13351540a09b44b70bf880444e9fa40039c22cc34fcab90006390713c6  build/eco/clear_error/flow/7_eco.v
