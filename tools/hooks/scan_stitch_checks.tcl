# The stage script checks timed ends itself, because the tool also counts the forwarded clock ports
# and the set_max_delay endpoint of the register-request synchroniser as untimed.
check_run clocked
