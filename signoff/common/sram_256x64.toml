[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
