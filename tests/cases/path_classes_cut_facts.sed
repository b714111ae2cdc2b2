# Sign-off stopped while writing its facts: the end row and every row after line 30000 are lost.
30000q
