# Tree limits

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
lappend cts_options -max_skew $clock_max_skew -max_slew $clock_max_slew
