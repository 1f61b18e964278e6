# A metal-only change of the release 2.0 top: the same cells in the same
# places, fill included, with only wires and vias changed.
[frozen]
start = "build/imc_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is built from the release 2.0 top's spare cells by changing metal and via layers only"
except = []
