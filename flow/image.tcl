read_db $::env(ODB)
set width [expr {min(2400, int([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] * 10))}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PNG)
