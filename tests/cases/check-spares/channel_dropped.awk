# Spare map without the clusters of the channel region
BEGIN { FS = "\t" }
/^#/ || $2 != "channel" { print; next }
{ dropped++ }
END { exit !dropped }
