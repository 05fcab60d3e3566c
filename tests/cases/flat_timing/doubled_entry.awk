# The partition's extraction with its first entry inside the partition written twice, which the
# reader sums into one net that ties no two partition pins
$1 == "*D_NET" && !copied { copying = 1; entry = ""; port = 0 }
copying && $1 == "*P" { port = 1 }
copying { entry = entry $0 "\n" }
copying && $1 == "*END" { copying = 0; copied = !port }
{ print }
END { printf "\n%s", entry }
