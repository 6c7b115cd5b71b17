read_db build/ulrx/3_place.odb

# Cells as placement density over the macros and pins; supply straps and taps hidden.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Layers/met1 false} \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  runs/ulrx_place.png
