[vars]
suffix = "-final"

[frozen]
start = "$base_build/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is built within the base revision's outline and pins"
