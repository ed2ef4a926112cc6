[vars]
suffix = ""

# release 1.2 changes release 1.1 in metal alone
[frozen]
start = "$released/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5"]
reason = "release 1.2 is a change in metal alone on release 1.1's layout of this revision: spare gates take the new logic, touched nets are drawn again on M1 to M4, and V4 and M5 stay as released"
