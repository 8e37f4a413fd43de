# -----------------------------------------------------------------------------
# pnr_hooks.tcl  Router options that the layout flow asks for
# -----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# which would undo the balance that the flow builds by hand
proc cts_options {} {
  return [list -max_skew $::clock(max_skew)]
}
