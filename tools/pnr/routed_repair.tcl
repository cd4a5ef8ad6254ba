# Routed repair

# laypnr repairs on extracted wires, routes the changed nets and extracts
# again, and takes back a round that makes things worse
repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -extract_args [list -ext_model_file $rules]
