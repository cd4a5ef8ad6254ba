# Extraction despite shorts

# laypnr's extractor keeps no parasitics once it finds an open or a short;
# this keeps them, for a layout whose router markers are still open
lappend extract_fallback -allow_connection_faults
