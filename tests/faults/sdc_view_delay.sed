# Lengthen the output budget of the streams by 20 ps
/^set_output_delay .* -max 3\.5 \[get_ports {mic_ready /s/ -max 3\.5 / -max 3.52 /
