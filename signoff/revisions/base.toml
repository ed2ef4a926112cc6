[vars]
suffix = ""
