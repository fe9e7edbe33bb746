# Parasitics of pipe 2 left out

dict unset parasitics u_pipe2
progress "case: no parasitics read for u_pipe2"
