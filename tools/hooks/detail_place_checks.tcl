check_run placement timed
