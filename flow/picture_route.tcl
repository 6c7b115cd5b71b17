read_db build/ulrx/6_final.odb

# Signal routing over the macros; supply straps, fill and taps hidden.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/met5 false} \
  runs/ulrx_route.png
