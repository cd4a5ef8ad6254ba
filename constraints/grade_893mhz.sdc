# Speed grade 893 MHz

# Core period of the specification
set ::core_period 1120

# Top's share of the bank's request and result paths, as derived in the
# bank's functional-mode constraints (350 + 636 / 2 and 300 + 616 / 2)
set ::bank_request_top 668
set ::bank_result_top 608
