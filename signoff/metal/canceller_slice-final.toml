[vars]
suffix = "-final"

# release 1.2 changes release 1.1 in metal alone
[frozen]
start = "$released/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a change in metal alone on release 1.1's layout of this revision: spare gates take the new logic, and the touched nets, which run on M1 to M5 here, are drawn again"
