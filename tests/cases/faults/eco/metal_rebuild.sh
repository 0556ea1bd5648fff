# Remakes release 2.1's ECO'd DEF in a copy of the project, from release 2.0's
# database as the copy holds it: -o keeps make from building that again
make -o build/layout/9_final.odb -o build/layout/9_final.def -o build/layout/scan_chains_cts.txt \
    build/eco/final/9_final.def
