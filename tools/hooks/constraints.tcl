# every port keeps a buffer of its own through later repair, as sign-off asks
set_opt_config -keep_port_buffers 1
