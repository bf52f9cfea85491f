set sdc_override [file join [file dirname [info script]] unmatched.sdc]
