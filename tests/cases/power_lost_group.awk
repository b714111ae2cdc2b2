# counts without the first register group
/^group / && !dropped { dropped = 1; next }
{ print }
