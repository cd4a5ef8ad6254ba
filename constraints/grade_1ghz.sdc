# Speed grade 1 GHz

# Core period of the faster grade
set ::core_period 1000

# Top's share of the bank's request and result paths, as derived in the
# bank's functional-mode constraints (350 + 516 / 2 and 300 + 496 / 2)
set ::bank_request_top 608
set ::bank_result_top 548
