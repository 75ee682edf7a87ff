report_failing_paths -format tsv -slack_max 0 -file $::build_dir/failing_paths.tsv
