# rst_n wired to the D pin of the core reset's last stage, past the synchronizer
/u_rst_core\.stage_n\$_DFF_P_ /,/);/ s/\.D([^)]*)/.D(rst_n)/
