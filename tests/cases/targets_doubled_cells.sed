# Every placed cell of the partition is placed a second time under another name.
/^ *- .* + PLACED /{
p
s/^\( *\)- /\1- doubled_/
}
