# Write pointer bit 0 launched on the falling edge

# Swap the bit's scan flop for the falling-edge one, so that the bit leaves half an rx period after the others
/^ *- u_elastic_buffer\.u_capture\.write_gray\\\[0\\\]\$_DFFE_PP_ /s/ SDFH\(x[0-9]_ASAP7_75t_[A-Z]*\) / SDFL\1 /
