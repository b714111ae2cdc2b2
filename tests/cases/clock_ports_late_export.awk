# Reference rows with the export registers' mean arrival 150 ps later than measured
BEGIN { FS = OFS = "\t" }
$2 == "export" { $5 = sprintf("%.4f", $5 + 0.150) }
{ print }
