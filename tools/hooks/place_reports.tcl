# where the time of each failing path goes (logic, wire or skew), by register
report_failing_paths -format tsv -max_count 200 -file $reports/failing_paths.tsv
