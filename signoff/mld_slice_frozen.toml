# Both speed grades sign off the same routed layout, which keeps release 4.0's abstract. make builds release
# 4.0's routed layout from its commit into build/release_4.0, without its sign-off run.
[frozen]
start = "build/release_4.0/build/flow/final/mld_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]

