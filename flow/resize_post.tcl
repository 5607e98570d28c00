# Port buffers, repair and hold cells join the supply nets here, so that the placed database passes the grid check.
global_connect
