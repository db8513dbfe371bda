# Spare map without the clusters of the former region
BEGIN { FS = "\t" }
/^#/ || $2 != "former" { print; next }
{ dropped++ }
END { exit !dropped }
