# Pipe scan chain cut at the verdict valid flop
/ \\u_verdict\/verdict_valid\$[^ ]*  (/,/;/ s/\.SI([^)]*)/.SI()/
