set sdc_override [file join [file dirname [info script]] unconstrained.sdc]
