check_run timed
