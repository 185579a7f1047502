-- Livelock that only the liveness property reports, for testing verdict.sh

var position: 0..2;

startstate
begin
  position := 0;
end;

rule "advance"
  position < 2
==>
begin
  position := position + 1;
end;

rule "fall back"
  position = 2
==>
begin
  position := 1;
end;

liveness "returns to the start" position = 0;
