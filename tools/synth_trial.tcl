# Synthesis trial

# Build with the trial's options
rename synthesize synthesize_as_set
proc synthesize {} {
  synthesize_as_set {*}$::env(SYNTH_TRIAL_OPTIONS)
}

# Add the trial's design rules before the design is linked
rename link_design link_design_as_set
proc link_design {args} {
  if {[llength $::env(SYNTH_TRIAL_RULES)]} {
    set_design_rules {*}$::env(SYNTH_TRIAL_RULES)
  }
  link_design_as_set {*}$args
}

# Let registers go or join where the trial frees them, which the sign-off's register pairing forbids
if {[info exists ::env(SYNTH_TRIAL_REGISTERS)] && $::env(SYNTH_TRIAL_REGISTERS) eq "free"} {
  rename set_register_policy set_register_policy_as_set
  proc set_register_policy {args} {
    set_register_policy_as_set free
  }
  proc set_keep_registers {} {}
}

# Run the team's script with every other setting as it stands
source [file join [file dirname [info script]] synth.tcl]
