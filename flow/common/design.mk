# RTL lists of the design descriptions

design_rtl = $(if $(1),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
