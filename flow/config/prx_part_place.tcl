# -----------------------------------------------------------------------------
# config/prx_part_place.tcl  Partition placement and repair
# -----------------------------------------------------------------------------

set place(density)       0.60
set place(max_wire)      500
set place(repair_timing) 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
set spare(groups) {
  {lane    {g_lane*}}
  {refs    {u_refs.*}}
  {diff    {u_diff.*}}
  {capture {u_capture.*}}
  {demod   {u_demod.*}}
  {psum    {u_psum.*}}
  {ctl     {u_ctl.*}}
}
