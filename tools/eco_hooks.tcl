# ECO layout tool hooks

# Close every end within reach in the ECO's repairs
# The ECO's repairs may only size and buffer the new cells. laypnr took a miss through held start cells to be out of
# reach (RSZ-9960) and stopped early, so ECO 1 on a stepping A with spare cells ended at -52.7 ps at SS. With
# -close_reachable it ended at +14.2 ps with 249 cells changed.
proc eco_hooks_before_repair {} {
  set_opt_config -close_reachable 1
}
