# Clock tree options of laypnr

# Bound the skew, since laypnr's tree builder otherwise spends skew on data paths
lappend clock_tree_options -max_skew $clock_max_skew
