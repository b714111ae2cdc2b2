# instance list with line 1000 cut after its cell
1000s/\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*$//
