# Layout tool hooks

# Turn off noise cures at the top
# Without a sign-off aim, laypnr's repair_design still buffers nets into and over hardened blocks against crosstalk
# (RSZ-9972), which no limit asks for. After global routing at the top that was 18,241 buffers on 14,813 nets, and
# the incremental route could not hold them. The setting is kept in the .odb.
proc layout_hooks_after_read {} {
  set_signoff_parts -noise_cures 0
}
