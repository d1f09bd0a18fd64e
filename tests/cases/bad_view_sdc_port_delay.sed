# scan inputs 5 ps later in the functional mode, where the worst FF setup path starts at scan_in
/^set_input_delay .* -max 200 \[get_ports scan_in\*\]$/s/-max 200/-max 205/
